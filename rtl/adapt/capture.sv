// Capture buffers for the actuator input x and the aligned feedback y.
// The sample domain writes 8,192 consecutive valid samples of both streams into one half of a ping-pong pair,
// restarting from address 0 whenever the validity input drops or a 256-sample window of x falls below the
// power floor, until the capture completes or its deadline runs out. The adapt domain starts a capture and
// reads either half through one port that the covariance array owns while it reads, and the host otherwise.
// Start, result and abort cross between the domains by a four-phase handshake on levels.
module capture #(
  parameter int ADDRESS_WIDTH = 13,
  parameter int FLOOR_WIDTH   = 32,
  parameter int DEADLINE_WIDTH = 24,
  parameter int RETRY_WIDTH   = 16
) (
  // sample domain
  input  logic                      sample_clk,
  input  logic                      sample_rst,
  input  logic [31:0]               sample_x,
  input  logic [35:0]               sample_y,
  input  logic                      sample_valid,

  // adapt domain
  input  logic                      adapt_clk,
  input  logic                      adapt_rst,

  // capture control
  input  logic                      start,
  input  logic                      start_half,
  output logic                      start_ready,
  input  logic [FLOOR_WIDTH-1:0]    window_floor,
  input  logic [DEADLINE_WIDTH-1:0] deadline,
  output logic                      busy,
  output logic                      busy_half,
  output logic                      done,
  output logic                      failed,
  output logic [1:0]                end_cause,
  output logic [RETRY_WIDTH-1:0]    retries,
  input  logic                      array_busy,
  input  logic                      array_half,

  // covariance array read, data three adapt_clk cycles after the address
  input  logic                      array_read,
  input  logic                      array_read_half,
  input  logic [ADDRESS_WIDTH-1:0]  array_read_address,
  output logic [31:0]               array_x,
  output logic [35:0]               array_y,

  // host readback
  input  logic                      host_read,
  output logic                      host_read_ready,
  input  logic                      host_read_stream,
  input  logic                      host_read_half,
  input  logic [ADDRESS_WIDTH-1:0]  host_read_address,
  output logic                      host_read_valid,
  output logic [35:0]               host_read_data
);

  localparam int READ_LATENCY = 3;
  localparam int WINDOW_BITS = 8;
  localparam int REMAINING_WIDTH = WINDOW_BITS + 32 + 1;

  localparam logic [1:0] CAUSE_COMPLETE = 2'd0;
  localparam logic [1:0] CAUSE_DEADLINE = 2'd1;
  localparam logic [1:0] CAUSE_ABORTED  = 2'd2;

  // adapt side request, held stable while request is high
  logic                      request;
  logic                      request_half;
  logic [FLOOR_WIDTH-1:0]    request_floor;
  logic [DEADLINE_WIDTH-1:0] request_deadline;

  // sample side result, held stable while complete is high
  logic                      complete;
  logic                      complete_failed;
  logic [1:0]                complete_cause;
  logic [RETRY_WIDTH-1:0]    complete_retries;
  logic                      armed;

  // The words handed across with request and complete have no reset. A reset of their own domain can come
  // while the other side's synchronizer already holds the level, which then reads them as they were sent.
  initial begin
    request_half     = 1'b0;
    request_floor    = '0;
    request_deadline = '0;
    complete_failed  = 1'b0;
    complete_cause   = CAUSE_COMPLETE;
    complete_retries = '0;
  end

  //--------------------------------------------------------------------------------------------------------
  // sample domain

  logic sample_request;
  sync2 request_sync (.clk(sample_clk), .rst(sample_rst), .d(request), .q(sample_request));

  // input and window power pipeline, power = xI^2 + xQ^2 exactly
  localparam int POWER_LATENCY = 3;

  logic [31:0]        x_delay [1:POWER_LATENCY];
  logic [35:0]        y_delay [1:POWER_LATENCY];
  logic               valid_delay [1:POWER_LATENCY];
  logic signed [31:0] square_i, square_q;
  logic [31:0]        power;

  always_ff @(posedge sample_clk) begin
    x_delay[1] <= sample_x;
    y_delay[1] <= sample_y;
    for (int stage = 2; stage <= POWER_LATENCY; stage++) begin
      x_delay[stage] <= x_delay[stage-1];
      y_delay[stage] <= y_delay[stage-1];
    end

    power <= 32'(square_i) + 32'(square_q);
  end

  // The squares use the multipliers' own input and output registers, the input one taking the place of
  // x_delay[1], so the latency is unchanged and the multiplier may sit away from the buffers.
  registered_multiplier #(.WIDTH(32)) square_i_multiplier (
    .clk(sample_clk), .a(18'(signed'(sample_x[31:16]))), .b(18'(signed'(sample_x[31:16]))), .product(square_i)
  );

  registered_multiplier #(.WIDTH(32)) square_q_multiplier (
    .clk(sample_clk), .a(18'(signed'(sample_x[15:0]))), .b(18'(signed'(sample_x[15:0]))), .product(square_q)
  );

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      for (int stage = 1; stage <= POWER_LATENCY; stage++) valid_delay[stage] <= 1'b0;
    end else begin
      valid_delay[1] <= sample_valid;
      for (int stage = 2; stage <= POWER_LATENCY; stage++) valid_delay[stage] <= valid_delay[stage-1];
    end

  logic [31:0] x_stage;
  logic [35:0] y_stage;
  logic        valid_stage;

  assign x_stage     = x_delay[POWER_LATENCY];
  assign y_stage     = y_delay[POWER_LATENCY];
  assign valid_stage = valid_delay[POWER_LATENCY];

  // capture state
  logic                              running;
  logic                              write_half;
  logic [ADDRESS_WIDTH-1:0]          write_address;
  logic [DEADLINE_WIDTH-1:0]         time_left;
  logic                              time_out;
  logic signed [REMAINING_WIDTH-1:0] remaining;
  logic signed [REMAINING_WIDTH-1:0] remaining_next;
  logic signed [REMAINING_WIDTH-1:0] floor_start;
  logic [FLOOR_WIDTH-1:0]            floor_held;
  logic [RETRY_WIDTH-1:0]            retry_count;
  logic                              write_enable;
  logic                              window_end;
  logic                              finish;
  logic                              finish_deadline;
  logic                              weak_end;
  logic                              last_end;
  logic [ADDRESS_WIDTH-1:0]          address_now;
  logic                              count_retry;

  function automatic logic [RETRY_WIDTH-1:0] saturating_increment(input logic [RETRY_WIDTH-1:0] value);
    return &value ? value : value + 1'b1;
  endfunction

  // A window starts with remaining = floor - 1 and loses each sample's power, so it is weak (power below the
  // floor) exactly when remaining is still non-negative after its last sample. One subtraction does the compare.
  //
  // The compare's result is registered (weak_end) and acted on in the next cycle, so that the subtraction ends
  // at one flop: on the routed die it reached the run's state and result logic across the unit in 11.4 to
  // 11.5 ns. A window always ends by passing on to the next address and restarting remaining. If it was weak,
  // the next cycle counts the retry and writes its sample at address 0, as the window end itself would have
  // done; if the window was the last one (last_end) and not weak, the next cycle ends the run and writes
  // nothing. The write stream and the results are those of a decision in the window's last cycle, and a
  // capture completes one sample_clk cycle later.
  assign remaining_next = remaining - REMAINING_WIDTH'(power);
  assign floor_start    = REMAINING_WIDTH'(floor_held) - 1'sd1;
  assign address_now    = weak_end ? '0 : write_address;
  assign window_end     = !weak_end && &write_address[WINDOW_BITS-1:0];
  // A weak window's retry, or a drop of the valid input in a run that has started; the two never count in one
  // cycle, because the cycle after a weak window is at address 0.
  assign count_retry    = weak_end || (!valid_stage && write_address != '0);
  assign write_enable   = running && valid_stage && !time_out && !(last_end && !weak_end);

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      armed            <= 1'b0;
      running          <= 1'b0;
      complete         <= 1'b0;
      finish           <= 1'b0;
      finish_deadline  <= 1'b0;
      weak_end         <= 1'b0;
      last_end         <= 1'b0;
      write_half       <= 1'b0;
      write_address    <= '0;
      time_left        <= '0;
      time_out         <= 1'b1;
      remaining        <= '0;
      floor_held       <= '0;
      retry_count      <= '0;
    end else if (!sample_request) begin
      armed    <= 1'b1;
      running  <= 1'b0;
      complete <= 1'b0;
      finish   <= 1'b0;
      weak_end <= 1'b0;
      last_end <= 1'b0;
    end else if (finish) begin
      finish   <= 1'b0;
      complete <= 1'b1;
    end else if (armed && !running && !complete) begin
      running       <= 1'b1;
      write_half    <= request_half;
      write_address <= '0;
      time_left     <= request_deadline;
      time_out      <= request_deadline == '0;
      floor_held    <= request_floor;
      remaining     <= REMAINING_WIDTH'(request_floor) - 1'sd1;
      retry_count   <= '0;
      weak_end      <= 1'b0;
      last_end      <= 1'b0;
    end else if (running) begin
      weak_end <= 1'b0;
      last_end <= 1'b0;

      if (last_end && !weak_end) begin
        running         <= 1'b0;
        finish          <= 1'b1;
        finish_deadline <= 1'b0;
      end else if (time_out) begin
        running         <= 1'b0;
        finish          <= 1'b1;
        finish_deadline <= 1'b1;
        if (weak_end) retry_count <= saturating_increment(retry_count);
      end else begin
        time_left <= time_left - 1'b1;
        time_out  <= time_left == DEADLINE_WIDTH'(1);

        if (count_retry) retry_count <= saturating_increment(retry_count);

        if (!valid_stage) begin
          write_address <= '0;
          remaining     <= floor_start;
        end else begin
          write_address <= weak_end ? ADDRESS_WIDTH'(1) : write_address + 1'b1;
          remaining     <= window_end ? floor_start : remaining_next;
          weak_end      <= window_end && !remaining_next[REMAINING_WIDTH-1];
          last_end      <= !weak_end && &write_address;
        end
      end
    end

  // The result is written in the cycle after the run ends, from two registers, because the run's last decision
  // reached the result registers beside the adapt side across the unit.
  always_ff @(posedge sample_clk)
    if (sample_request && finish) begin
      complete_failed  <= finish_deadline;
      complete_cause   <= finish_deadline ? CAUSE_DEADLINE : CAUSE_COMPLETE;
      complete_retries <= retry_count;
    end

  // time_out is time_left == 0 as a flop of its own, so that the run's decisions do not wait for a 24-bit compare
`ifndef SYNTHESIS
  always_ff @(posedge sample_clk)
    if (!sample_rst)
      assert (time_out == (time_left == '0))
        else $error("capture: time_out %b with time_left %0d", time_out, time_left);
`endif

  // Buffers, with the half as top address bit. The x buffer leaves out the four zero bits of its word, so
  // that it maps onto 32 EBR of 16384x1 with no read multiplexer. The y buffer is eight banks of 2048 words,
  // 4 EBR of 2048x9 each, whose registered outputs feed the bank select (see the read port).
  localparam int DEPTH = 2 << ADDRESS_WIDTH;
  localparam int BANKS = 8;
  localparam int BANK_BITS = ADDRESS_WIDTH + 1 - 3;

  localparam int X_GROUPS = 8;

  // The write is registered once more to keep the block-enable decode off the state logic. It still lands
  // long before the adapt side sees complete, which takes two adapt_clk edges to cross. The x buffer is
  // written in groups of four EBR, each with its own copy of the address and strobe, because one address
  // register driving all 32 blocks was the slowest sample-domain path of the whole top.
  logic [35:0]            memory_y;
  logic [31:0]            x_read;
  logic [ADDRESS_WIDTH:0] read_address;
  logic [ADDRESS_WIDTH:0] x_read_address;

  // The y banks take the write one cycle later than the x buffer, from a registered copy of the write strobe,
  // half and address, with their data delayed to match; the bank select then runs from registers to registers
  // along the banks, where the strobe's own logic reached them in 9.6 to 11.8 ns on the routed die.
  logic [35:0]            memory_y_held;
  logic                   y_write;
  logic [ADDRESS_WIDTH:0] y_address;

  always_ff @(posedge sample_clk) begin
    memory_y      <= y_stage;
    memory_y_held <= memory_y;
  end

  (* keep *) always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) y_write <= 1'b0;
    else            y_write <= write_enable;

  (* keep *) always_ff @(posedge sample_clk)
    y_address <= {write_half, address_now};

  for (genvar group = 0; group < X_GROUPS; group++) begin : x_group
    logic [3:0]             memory [DEPTH];
    logic                   group_write;
    logic [ADDRESS_WIDTH:0] group_address;
    logic [3:0]             group_x;

    (* keep *) always_ff @(posedge sample_clk or posedge sample_rst)
      if (sample_rst) group_write <= 1'b0;
      else            group_write <= write_enable;

    (* keep *) always_ff @(posedge sample_clk) begin
      group_address <= {write_half, address_now};
      group_x       <= x_stage[4 * group +: 4];
    end

    always_ff @(posedge sample_clk)
      if (group_write) memory[group_address] <= group_x;

    always_ff @(posedge adapt_clk) x_read[4 * group +: 4] <= memory[x_read_address];
  end

  //--------------------------------------------------------------------------------------------------------
  // adapt domain

  logic adapt_complete;
  logic adapt_armed;
  logic adapt_ready;

  sync2 complete_sync (.clk(adapt_clk), .rst(adapt_rst), .d(complete), .q(adapt_complete));
  sync2 armed_sync    (.clk(adapt_clk), .rst(adapt_rst), .d(armed),    .q(adapt_armed));

  // The sample side stays unarmed from its reset until it has seen request low, so a sample-domain reset
  // during a capture is always seen here as armed low, however short the reset was.
  assign start_ready = adapt_armed && !request && !adapt_complete
                       && !(array_busy && array_half == start_half);
  assign busy        = request;

  always_ff @(posedge adapt_clk)
    if (start && start_ready) begin  // settings of the run, kept through a reset
      request_half     <= start_half;
      request_floor    <= window_floor;
      request_deadline <= deadline;
    end

  // CAPTURE_STATUS reads the half from a copy that the reset clears
  always_ff @(posedge adapt_clk or posedge adapt_rst)
    if (adapt_rst) begin
      adapt_ready <= 1'b0;
      request     <= 1'b0;
      busy_half   <= 1'b0;
      done        <= 1'b0;
      failed      <= 1'b0;
      end_cause   <= CAUSE_COMPLETE;
      retries     <= '0;
    end else begin
      adapt_ready <= 1'b1;
      done        <= 1'b0;
      failed      <= 1'b0;

      if (start && start_ready) begin
        request   <= 1'b1;
        busy_half <= start_half;
      end else if (request && adapt_complete) begin
        request   <= 1'b0;
        done      <= !complete_failed;
        failed    <= complete_failed;
        end_cause <= complete_cause;
        retries   <= complete_retries;
      end else if (request && !adapt_armed) begin
        request   <= 1'b0;
        failed    <= 1'b1;
        end_cause <= CAUSE_ABORTED;
        retries   <= '0;
      end
    end

  // Shared read port, the array has priority. An EBR output without the block's own register leaves little
  // of a grade-7 adapt_clk period for the y bank select, so every bank output is registered first.
  logic                     read_host;
  logic [35:0]              y_bank_word [BANKS];
  logic [2:0]               bank_read, bank_held;
  logic [READ_LATENCY-1:0]  host_pending;
  logic [1:0]               host_stream_read;

  assign host_read_ready = adapt_ready && !array_read;
  assign read_host       = host_read && host_read_ready;
  assign read_address    = array_read ? {array_read_half, array_read_address}
                                      : {host_read_half, host_read_address};

  // Each y bank registers its own write address and strobe, loaded only for its own writes, so the address
  // net of the x buffer does not also run along the 32 EBR of the y banks.
  for (genvar bank = 0; bank < BANKS; bank++) begin : y_bank
    logic [35:0]          memory [2 ** BANK_BITS];
    logic [35:0]          read_word;
    logic [BANK_BITS-1:0] bank_address;
    logic [BANK_BITS-1:0] bank_read_address;
    logic                 bank_write;
    logic                 bank_selected;

    assign bank_selected = y_write && y_address[ADDRESS_WIDTH -: 3] == 3'(bank);

    (* keep *) always_ff @(posedge sample_clk or posedge sample_rst)
      if (sample_rst) bank_write <= 1'b0;
      else            bank_write <= bank_selected;

    (* keep *) always_ff @(posedge sample_clk)
      bank_address <= y_address[BANK_BITS-1:0];

    always_ff @(posedge sample_clk)
      if (bank_write) memory[bank_address] <= memory_y_held;

    (* keep *) always_ff @(posedge adapt_clk) bank_read_address <= read_address[BANK_BITS-1:0];

    always_ff @(posedge adapt_clk)
      read_word <= memory[bank_read_address];

    assign y_bank_word[bank] = read_word;
  end

  // The x buffer (EBR row 22) and each y bank (row 70) take registered copies of the read address, because
  // one address net to both rows took 15.2 ns of routing on a grade-7 run, and one copy for all eight y banks,
  // placed beside the x buffer at (75,25), reached bank 7 in 15.25 ns. The read still takes three edges, as
  // the array expects: address, memory, then the bank select into the output registers.
  (* keep *) always_ff @(posedge adapt_clk) x_read_address <= read_address;

  always_ff @(posedge adapt_clk) begin
    bank_read        <= read_address[ADDRESS_WIDTH -: 3];
    bank_held        <= bank_read;
    host_stream_read <= {host_stream_read[0], host_read_stream};
    array_x          <= x_read;
    array_y          <= y_bank_word[bank_held];
    host_read_data   <= host_stream_read[1] ? y_bank_word[bank_held] : {4'b0, x_read};
  end

  always_ff @(posedge adapt_clk or posedge adapt_rst)
    if (adapt_rst) host_pending <= '0;
    else           host_pending <= {host_pending[READ_LATENCY-2:0], read_host};

  assign host_read_valid = host_pending[READ_LATENCY-1];

endmodule
