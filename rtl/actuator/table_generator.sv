// Gain table generator for one antenna's shadow bank.
// For every branch and magnitude index it forms G = sum over k of a(b,k) psi_k,
// one order per cycle on two multipliers (real and imaginary part of a), then
// rounds once and saturates to 18 bits. Order 0 uses psi_0 = 65536 without a
// ROM read. A run writes 8 x 512 entries in 20,480 cycles.
module table_generator #(
  parameter PSI_FILE = "rtl/gen/psi_rom.hex"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        antenna,
  output logic        busy,
  output logic        done,
  output logic        refused,

  input  logic        coefficient_we,
  input  logic [5:0]  coefficient_address,
  input  logic [35:0] coefficient_data,
  output logic        coefficient_refused,

  output logic [1:0]  table_we,
  output logic [2:0]  table_branch,
  output logic [8:0]  table_index,
  output logic [35:0] table_data,
  input  logic [1:0]  table_refused
);

  localparam int ORDERS = 5;
  localparam int DEPTH  = 4;

  // psi ROM, one word {psi_4, psi_3, psi_2, psi_1} per index
  logic [71:0] psi_table [512];

  initial $readmemh(PSI_FILE, psi_table);

  // coefficients, address {branch, order}
  (* ram_style = "distributed" *) logic [35:0] coefficients [64];

  always_ff @(posedge clk)
    if (coefficient_we && !busy && !rst) coefficients[coefficient_address] <= coefficient_data;

  always_ff @(posedge clk)
    if (rst) coefficient_refused <= 1'b0;
    else     coefficient_refused <= coefficient_we && busy;

  // sequencer
  logic       running;
  logic       target;
  logic [2:0] branch;
  logic [8:0] index;
  logic [2:0] order;
  logic       last_order;
  logic       last_entry;

  assign last_order = order == 3'(ORDERS - 1);
  assign last_entry = last_order && index == 9'd511 && branch == 3'd7;

  always_ff @(posedge clk)
    if (rst) begin
      running <= 1'b0;
      target  <= 1'b0;
      branch  <= '0;
      index   <= '0;
      order   <= '0;
    end else if (!running) begin
      if (start && !busy) begin
        running <= 1'b1;
        target  <= antenna;
      end
    end else begin
      order <= last_order ? 3'd0 : order + 3'd1;
      if (last_order) begin
        index <= index + 9'd1;
        if (index == 9'd511) branch <= branch + 3'd1;
      end
      if (last_entry) running <= 1'b0;
    end

  // operand fetch
  logic [71:0] psi_read;
  logic [35:0] coefficient_read;
  logic [2:0]  fetch_order;

  always_ff @(posedge clk) begin
    psi_read         <= psi_table[index];
    coefficient_read <= coefficients[{branch, order}];
    fetch_order      <= order;
  end

  // pipeline control
  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-2:0] first_pipe;
  logic [DEPTH-1:0] last_pipe;
  logic [2:0]       branch_pipe [DEPTH];
  logic [8:0]       index_pipe  [DEPTH];

  always_ff @(posedge clk)
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], running};
      first_pipe <= {first_pipe[DEPTH-3:0], order == 3'd0};
      last_pipe  <= {last_pipe[DEPTH-2:0], last_order};
    end

  always_ff @(posedge clk) begin
    branch_pipe[0] <= branch;
    index_pipe[0]  <= index;
    for (int s = 1; s < DEPTH; s++) begin
      branch_pipe[s] <= branch_pipe[s-1];
      index_pipe[s]  <= index_pipe[s-1];
    end
  end

  // operand register
  logic signed [17:0] psi;
  logic signed [17:0] coefficient_i;
  logic signed [17:0] coefficient_q;

  always_ff @(posedge clk) begin
    case (fetch_order)
      3'd1:    psi <= psi_read[17:0];
      3'd2:    psi <= psi_read[35:18];
      3'd3:    psi <= psi_read[53:36];
      3'd4:    psi <= psi_read[71:54];
      default: psi <= 18'sd65536;
    endcase
    coefficient_i <= coefficient_read[35:18];
    coefficient_q <= coefficient_read[17:0];
  end

  // products
  logic signed [35:0] product_i;
  logic signed [35:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= coefficient_i * psi;
    product_q <= coefficient_q * psi;
  end

  // accumulate
  logic signed [38:0] sum_i;
  logic signed [38:0] sum_q;

  always_ff @(posedge clk)
    if (first_pipe[2]) begin
      sum_i <= 39'(product_i);
      sum_q <= 39'(product_q);
    end else begin
      sum_i <= sum_i + 39'(product_i);
      sum_q <= sum_q + 39'(product_q);
    end

  // round, saturate, write
  function automatic logic [17:0] round_saturate(input logic signed [38:0] value);
    logic signed [23:0] rounded;
    rounded = 24'((value + 39'sd32768) >>> 16);
    if (rounded > 24'sd131071)       return 18'h1ffff;
    else if (rounded < -24'sd131072) return 18'h20000;
    else                             return rounded[17:0];
  endfunction

  logic entry_ready;

  assign entry_ready = valid_pipe[3] && last_pipe[3];

  always_ff @(posedge clk)
    if (rst) table_we <= '0;
    else     table_we <= {entry_ready && target, entry_ready && !target};

  always_ff @(posedge clk) begin
    table_branch <= branch_pipe[3];
    table_index  <= index_pipe[3];
    table_data   <= {round_saturate(sum_i), round_saturate(sum_q)};
  end

  // status
  logic [2:0] drain;

  always_ff @(posedge clk)
    if (rst) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      refused <= 1'b0;
      drain   <= '0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy    <= 1'b1;
          refused <= 1'b0;
          drain   <= '0;
        end
      end else begin
        if (|(table_refused & {target, !target})) refused <= 1'b1;
        if (!running && valid_pipe == '0) begin
          drain <= drain + 3'd1;
          if (drain == 3'd2) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end

endmodule
