// Register block of the adaptation domain, behind the bus crossing. It owns the active bank of each antenna,
// the host path into the shadow tables and the coefficient memory of the table generator, and starts and reads
// back the capture, the covariance array and the interleaved meter. Accesses that need a unit's answer wait for
// it, and readback of a unit that is busy returns 0 and reports the refusal.
module adapt_regs (
  input  logic        clk,
  input  logic        rst,

  // bus crossing, destination side
  input  logic        bus_valid,
  input  logic        bus_write,
  // Accesses are whole words, so the two byte address bits are never decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  input  logic        adapt_enable,
  input  logic        obs_select,
  input  logic [2:0]  signal_lag   [2][8],
  input  logic [2:0]  envelope_lag [2][8],

  // banks and tables
  output logic [1:0]  active_bank,
  output logic [1:0]  table_we,
  output logic [2:0]  table_branch,
  output logic [8:0]  table_index,
  output logic [35:0] table_data,
  input  logic [1:0]  table_refused,
  output logic [1:0]  table_read,
  output logic        table_read_bank,
  input  logic [35:0] table_read_data [2],

  // table generator
  output logic        generator_start,
  output logic        generator_antenna,
  input  logic        generator_busy,
  input  logic        generator_done,
  input  logic        generator_refused,
  output logic        coefficient_we,
  output logic [5:0]  coefficient_address,
  output logic [35:0] coefficient_data,
  input  logic        coefficient_refused,
  input  logic [1:0]  generator_table_we,
  input  logic [2:0]  generator_table_branch,
  input  logic [8:0]  generator_table_index,
  input  logic [35:0] generator_table_data,

  // capture
  output logic        capture_start,
  output logic        capture_half,
  input  logic        capture_start_ready,
  output logic [31:0] capture_floor,
  output logic [23:0] capture_deadline,
  input  logic        capture_busy,
  input  logic        capture_busy_half,
  input  logic        capture_done,
  input  logic        capture_failed,
  input  logic [1:0]  capture_end_cause,
  input  logic [15:0] capture_retries,
  output logic        capture_read,
  input  logic        capture_read_ready,
  output logic        capture_read_stream,
  output logic        capture_read_half,
  output logic [12:0] capture_read_address,
  input  logic        capture_read_valid,
  input  logic [35:0] capture_read_data,

  // covariance
  output logic [7:0][2:0] covariance_signal_lag,
  output logic [7:0][2:0] covariance_envelope_lag,
  output logic        covariance_start,
  output logic        covariance_abort,
  output logic [1:0]  covariance_mode,
  output logic        covariance_half,
  input  logic        covariance_start_ready,
  input  logic        covariance_busy,
  input  logic        covariance_busy_half,
  input  logic        covariance_done,
  input  logic [31:0] covariance_cycles,
  output logic        result_read,
  input  logic        result_read_ready,
  output logic [9:0]  result_address,
  input  logic        result_valid,
  input  logic [65:0] result_re,
  input  logic [65:0] result_im,

  // solver
  output logic        solver_start,
  output logic        solver_antenna,
  output logic        solver_active_bank,
  output logic signed [5:0] solver_lambda_log2,
  output logic [2:0]  solver_step_shift,
  output logic [7:0][2:0] solver_signal_lag,
  input  logic        solver_start_ready,
  input  logic        solver_busy,
  input  logic        solver_done,
  input  logic [1:0]  solver_flag,
  input  logic [5:0]  solver_flag_unknown,
  input  logic signed [11:0] solver_least_pivot_exponent,
  input  logic [31:0] solver_cycles,
  input  logic        solver_coefficient_we,
  input  logic [5:0]  solver_coefficient_address,
  input  logic [35:0] solver_coefficient_data,
  output logic        store_valid,
  output logic        store_write,
  output logic [8:0]  store_address,
  output logic [31:0] store_wdata,
  input  logic        store_ready,
  input  logic [31:0] store_rdata,

  // interleaved meter
  output logic        meter_start,
  output logic        meter_antenna,
  output logic        meter_abort,
  input  logic        meter_start_ready,
  output logic [23:0] meter_deadline,
  input  logic        meter_busy,
  input  logic        meter_busy_antenna,
  input  logic        meter_done,
  input  logic        meter_failed,
  input  logic [1:0]  meter_end_cause,
  input  logic        meter_interleave_active,
  output logic        meter_read,
  output logic [6:0]  meter_read_address,
  input  logic        meter_read_valid,
  input  logic [31:0] meter_read_data,
  output logic [1:0]  table_lock,

  // events for the alarm register
  output logic        table_refused_event,
  output logic        swap_refused_event,
  output logic        capture_failed_event,
  output logic        readback_refused_event,
  output logic        bus_error_event
);

  typedef enum logic [3:0] {
    Idle,
    TableWait,
    CaptureWait,
    ResultWait,
    StoreWait,
    TableReadWait,
    MeterWait,
    Respond,
    Release
  } state_t;

  // Default capture deadline: 2 ms of sample cycles.
  localparam logic [23:0] DefaultDeadline = 24'd184320;

  // Default meter deadline: 12 ms of sample cycles.
  localparam logic [23:0] DefaultMeterDeadline = 24'd1105920;

  state_t      state;
  logic [1:0]  accepted;
  logic [12:0] table_address;
  logic [17:0] table_i;
  logic [5:0]  coefficient_pointer;
  logic [17:0] coefficient_i;
  logic        readback_half;
  logic        covariance_antenna;
  logic        capture_done_flag;
  logic        capture_failed_flag;
  logic        capture_start_refused;
  logic        covariance_done_flag;
  logic        covariance_start_refused;
  logic        generator_done_flag;
  logic        generator_refused_flag;
  logic [31:0] table_refused_count;
  logic [2:0]  wait_count;
  logic        host_table_we;
  logic        host_table_antenna;
  logic [2:0]  result_word;
  logic [31:0] read_data;
  logic        address_valid;
  logic        solver_done_flag;
  logic        solver_start_refused;
  logic        host_coefficient_we;
  logic        coefficient_discarded;
  logic [5:0]  host_coefficient_address;
  logic [35:0] host_coefficient_data;
  logic        capture_window;
  logic        table_window;
  logic        table_read_request;
  logic        table_read_antenna;
  logic [2:0]  table_read_branch;
  logic [8:0]  table_read_index;
  logic [17:0] table_word;
  logic        covariance_request;
  logic        capture_attempt;
  logic        capture_may_start;
  logic        store_window;
  logic        solver_may_start;
  logic        meter_window;
  logic        meter_may_start;
  logic        meter_attempt;
  logic        meter_done_flag;
  logic        meter_failed_flag;
  logic        meter_start_refused;

  // Active bank and accepted flags have no reset, so an adaptation-domain reset keeps the bank in use.
  // Their write strobes come from the reset part below and are low during a reset.
  logic [1:0] swap;
  logic       accepted_write;

  initial begin
    active_bank = 2'b00;
    accepted    = 2'b00;
  end

  always_ff @(posedge clk) begin
    active_bank <= active_bank ^ swap;
    if (accepted_write) accepted <= bus_wdata[1:0];
  end

  // register reads
  always_comb begin
    address_valid = 1'b1;
    read_data     = '0;
    case (bus_addr[15:2])
      14'h00C0: read_data = {30'd0, active_bank};
      14'h00C1: read_data = '0;
      14'h00C2: read_data = {30'd0, accepted};
      14'h00C4: read_data = {19'd0, table_address};
      14'h00C5: read_data = {14'd0, table_i};
      14'h00C6: read_data = '0;
      14'h00C7: read_data = table_refused_count;
      14'h00C8: read_data = {26'd0, coefficient_pointer};
      14'h00C9: read_data = {14'd0, coefficient_i};
      14'h00CA: read_data = '0;
      14'h00CB: read_data = {27'd0, generator_refused_flag, generator_done_flag, generator_busy, generator_antenna,
                             1'b0};
      14'h0100: read_data = {28'd0, readback_half, capture_half, 2'b00};
      14'h0101: read_data = capture_floor;
      14'h0102: read_data = {8'd0, capture_deadline};
      14'h0103: read_data = {capture_retries, 9'd0, capture_start_refused, capture_end_cause, capture_failed_flag,
                             capture_done_flag, capture_busy_half, capture_busy};
      14'h00CC: read_data = {13'd0, solver_step_shift, 2'd0, solver_lambda_log2, 6'd0, solver_antenna, 1'b0};
      14'h00CD: read_data = {solver_least_pivot_exponent, 5'd0, 1'b0, solver_flag_unknown, 3'd0, solver_start_refused,
                             solver_flag, solver_done_flag, solver_busy};
      14'h00CE: read_data = solver_cycles;
      14'h0140: read_data = {26'd0, covariance_mode, 1'b0, covariance_antenna, covariance_half, 1'b0};
      14'h0141: read_data = {28'd0, covariance_start_refused, covariance_done_flag, covariance_busy_half,
                             covariance_busy};
      14'h0142: read_data = covariance_cycles;
      14'h0104: read_data = {30'd0, meter_busy_antenna, 1'b0};
      14'h0105: read_data = {25'd0, meter_interleave_active, meter_end_cause, meter_start_refused, meter_failed_flag,
                             meter_done_flag, meter_busy};
      14'h0106: read_data = {8'd0, meter_deadline};
      default:  address_valid = 1'b0;
    endcase
  end

  always_comb
    for (int branch = 0; branch < 8; branch++) begin
      covariance_signal_lag[branch]   = signal_lag[covariance_antenna][branch];
      covariance_envelope_lag[branch] = envelope_lag[covariance_antenna][branch];
      solver_signal_lag[branch]       = signal_lag[solver_antenna][branch];
    end

  assign solver_active_bank = active_bank[solver_antenna];
  assign solver_may_start   = solver_start_ready && adapt_enable && !covariance_busy && !generator_busy;
  assign capture_may_start  = capture_start_ready && adapt_enable && !meter_busy;

  // A meter start must name the observed antenna, because the meter reads only that antenna's pairs.
  assign meter_may_start    = meter_start_ready && adapt_enable && !capture_busy && !generator_busy
                              && bus_wdata[1] == obs_select;

  // Both banks of an interleaved antenna are read, so its tables take no write and its bank does not swap.
  assign table_lock = {meter_busy && meter_busy_antenna, meter_busy && !meter_busy_antenna};

  // generator coefficient port, the solver has priority
  always_comb
    if (solver_coefficient_we) begin
      coefficient_we      = 1'b1;
      coefficient_address = solver_coefficient_address;
      coefficient_data    = solver_coefficient_data;
    end else begin
      coefficient_we      = host_coefficient_we;
      coefficient_address = host_coefficient_address;
      coefficient_data    = host_coefficient_data;
    end

  // 0x100000 to 0x11FFFF capture readback, 0x120000 to 0x1207FF coefficient store
  assign capture_window = bus_addr[23:17] == 7'h08;
  assign store_window   = bus_addr[23:11] == 13'h0240;
  // 0x140000 to 0x15FFFF table readback, {antenna, bank, branch, index} in bits 16 to 3
  assign table_window   = bus_addr[23:17] == 7'h0A;
  // 0x160000 to 0x1601FF meter sums, {bank, bin, word} in bits 8 to 2
  assign meter_window   = bus_addr[23:9] == 15'h0B00;
  assign meter_read_address = bus_addr[8:2];
  assign store_address  = bus_addr[10:2];

  // table port, the generator has priority
  always_comb begin
    if (generator_busy) begin
      table_we     = generator_table_we;
      table_branch = generator_table_branch;
      table_index  = generator_table_index;
      table_data   = generator_table_data;
    end else if (table_read_request) begin
      table_we     = 2'b00;
      table_branch = table_read_branch;
      table_index  = table_read_index;
      table_data   = {table_i, bus_wdata[17:0]};
    end else begin
      table_we     = {host_table_we && host_table_antenna, host_table_we && !host_table_antenna};
      table_branch = table_address[11:9];
      table_index  = table_address[8:0];
      table_data   = {table_i, bus_wdata[17:0]};
    end
  end

  assign table_read = {table_read_request && table_read_antenna, table_read_request && !table_read_antenna};

  // The readback word is selected into a register of its own and the response takes it from there: on the routed
  // die the antenna and half select sat in front of bus_rdata's state multiplexer with 11.66 ns of routing from
  // antenna 0. The actuator's answer is held from three cycles after the request until the next request.
  always_ff @(posedge clk)
    table_word <= result_word[0] ? table_read_data[table_read_antenna][17:0] : table_read_data[table_read_antenna][35:18];

  assign capture_read_stream  = bus_addr[16];
  assign capture_read_half    = readback_half;
  assign capture_read_address = bus_addr[16] ? bus_addr[15:3] : bus_addr[14:2];
  assign result_address       = bus_addr[14:5];

  // access sequencing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state                    <= Idle;
      bus_ready                <= 1'b0;
      bus_rdata                <= '0;
      table_address            <= '0;
      table_i                  <= '0;
      host_table_we            <= 1'b0;
      host_table_antenna       <= 1'b0;
      coefficient_pointer      <= '0;
      coefficient_i            <= '0;
      host_coefficient_we      <= 1'b0;
      coefficient_discarded    <= 1'b0;
      host_coefficient_address <= '0;
      host_coefficient_data    <= '0;
      solver_start             <= 1'b0;
      solver_antenna           <= 1'b0;
      solver_lambda_log2       <= -6'sd16;
      solver_step_shift        <= '0;
      solver_start_refused     <= 1'b0;
      store_valid              <= 1'b0;
      table_read_request       <= 1'b0;
      table_read_antenna       <= 1'b0;
      table_read_bank          <= 1'b0;
      table_read_branch        <= '0;
      table_read_index         <= '0;
      store_write              <= 1'b0;
      store_wdata              <= '0;
      covariance_mode          <= '0;
      covariance_request       <= 1'b0;
      capture_attempt          <= 1'b0;
      meter_attempt            <= 1'b0;
      meter_start              <= 1'b0;
      meter_antenna            <= 1'b0;
      meter_abort              <= 1'b0;
      meter_deadline           <= DefaultMeterDeadline;
      meter_read               <= 1'b0;
      meter_start_refused      <= 1'b0;
      generator_start          <= 1'b0;
      generator_antenna        <= 1'b0;
      capture_start            <= 1'b0;
      capture_half             <= 1'b0;
      capture_floor            <= '0;
      capture_deadline         <= DefaultDeadline;
      readback_half            <= 1'b0;
      covariance_start         <= 1'b0;
      covariance_abort         <= 1'b0;
      covariance_half          <= 1'b0;
      covariance_antenna       <= 1'b0;
      capture_read             <= 1'b0;
      result_read              <= 1'b0;
      result_word              <= '0;
      wait_count               <= '0;
      table_refused_count      <= '0;
      table_refused_event      <= 1'b0;
      swap_refused_event       <= 1'b0;
      readback_refused_event   <= 1'b0;
      bus_error_event          <= 1'b0;
      capture_start_refused    <= 1'b0;
      covariance_start_refused <= 1'b0;
      swap                     <= '0;
      accepted_write           <= 1'b0;
    end else begin
      bus_ready              <= 1'b0;
      host_table_we          <= 1'b0;
      host_coefficient_we    <= 1'b0;
      coefficient_discarded  <= 1'b0;
      solver_start           <= 1'b0;
      generator_start        <= 1'b0;
      capture_start          <= 1'b0;
      covariance_start       <= 1'b0;
      covariance_abort       <= 1'b0;
      table_refused_event    <= 1'b0;
      swap_refused_event     <= 1'b0;
      readback_refused_event <= 1'b0;
      bus_error_event        <= 1'b0;
      swap                   <= '0;
      accepted_write         <= 1'b0;
      covariance_request     <= 1'b0;
      capture_attempt        <= 1'b0;
      meter_attempt          <= 1'b0;
      meter_start            <= 1'b0;
      meter_abort            <= 1'b0;
      meter_read             <= 1'b0;

      if (covariance_request) begin
        covariance_start_refused <= !(covariance_start_ready && adapt_enable);
        covariance_start         <= covariance_start_ready && adapt_enable;
      end

      // The capture's ready compares the array's half with the half to capture into, so the start is judged
      // in the cycle after the write, from the new half.
      if (capture_attempt) begin
        capture_start_refused <= !capture_may_start;
        capture_start         <= capture_may_start;
      end

      // A unit takes its start a cycle after the decision, and a sample-domain reset can drop its ready in
      // that cycle. The refusal then follows the ready with which the unit judges the start.
      if (capture_start && !capture_start_ready) capture_start_refused <= 1'b1;
      if (meter_start && !meter_start_ready)     meter_start_refused   <= 1'b1;

      case (state)
        Idle:
          if (bus_valid) begin
            bus_rdata <= read_data;
            state     <= Respond;

            if (table_window) begin
              bus_rdata <= '0;
              if (bus_write) begin
              end else if (generator_busy) begin
                readback_refused_event <= 1'b1;
              end else begin
                table_read_request <= 1'b1;
                table_read_antenna <= bus_addr[16];
                table_read_bank    <= bus_addr[15];
                table_read_branch  <= bus_addr[14:12];
                table_read_index   <= bus_addr[11:3];
                result_word        <= {2'b00, bus_addr[2]};
                wait_count         <= '0;
                state              <= TableReadWait;
              end
            end else if (meter_window) begin
              bus_rdata <= '0;
              if (bus_write) begin
              end else if (meter_busy) begin
                readback_refused_event <= 1'b1;
              end else begin
                meter_read <= 1'b1;
                state      <= MeterWait;
              end
            end else if (store_window) begin
              bus_rdata   <= '0;
              store_valid <= 1'b1;
              store_write <= bus_write;
              store_wdata <= bus_wdata;
              state       <= StoreWait;
            end else if (capture_window) begin
              bus_rdata <= '0;
              if (bus_write) begin
              end else if (covariance_busy) begin
                readback_refused_event <= 1'b1;
              end else begin
                capture_read <= 1'b1;
                state        <= CaptureWait;
              end
            end else if (bus_addr[23:20] == 4'h2) begin
              bus_rdata   <= '0;
              result_word <= bus_addr[4:2];
              if (bus_write || bus_addr[4:2] > 3'd5) begin
              end else if (covariance_busy || solver_busy) begin
                readback_refused_event <= 1'b1;
              end else begin
                result_read <= 1'b1;
                state       <= ResultWait;
              end
            end else if (bus_addr[23:16] != 8'h00 || !address_valid) begin
              bus_error_event <= bus_write;
            end else if (bus_write) begin
              case (bus_addr[15:2])
                14'h00C1:
                  for (int antenna = 0; antenna < 2; antenna++)
                    if (bus_wdata[antenna]) begin
                      if (generator_busy && generator_antenna == 1'(antenna) || table_lock[antenna])
                        swap_refused_event <= 1'b1;
                      else
                        swap[antenna] <= 1'b1;
                    end
                14'h00C2: accepted_write <= 1'b1;
                14'h00C4: table_address <= bus_wdata[12:0];
                14'h00C5: table_i       <= bus_wdata[17:0];
                14'h00C6: begin
                  host_table_antenna <= table_address[12];
                  if (generator_busy) begin
                    table_refused_event <= 1'b1;
                    table_refused_count <= table_refused_count + 1'b1;
                    table_address       <= table_address + 1'b1;
                  end else begin
                    host_table_we <= 1'b1;
                    wait_count    <= '0;
                    state         <= TableWait;
                  end
                end
                14'h00C8: coefficient_pointer <= bus_wdata[5:0];
                14'h00C9: coefficient_i       <= bus_wdata[17:0];
                14'h00CA: begin
                  host_coefficient_we      <= !solver_busy;
                  coefficient_discarded    <= solver_busy;
                  host_coefficient_address <= coefficient_pointer;
                  host_coefficient_data    <= {coefficient_i, bus_wdata[17:0]};
                  coefficient_pointer      <= coefficient_pointer + 1'b1;
                end
                14'h00CC: begin
                  solver_antenna     <= bus_wdata[1];
                  solver_lambda_log2 <= bus_wdata[13:8];
                  solver_step_shift  <= bus_wdata[18:16];
                  if (bus_wdata[0]) begin
                    solver_start_refused <= !solver_may_start;
                    solver_start         <= solver_may_start;
                  end
                end
                14'h00CB:
                  if (bus_wdata[0]) begin
                    generator_start   <= 1'b1;
                    generator_antenna <= bus_wdata[1];
                  end
                14'h0100: begin
                  capture_half    <= bus_wdata[2];
                  readback_half   <= bus_wdata[3];
                  capture_attempt <= bus_wdata[0];
                end
                14'h0104: begin
                  meter_antenna <= bus_wdata[1];
                  meter_abort   <= bus_wdata[2];
                  if (bus_wdata[0]) begin
                    meter_attempt       <= 1'b1;
                    meter_start_refused <= !meter_may_start;
                    meter_start         <= meter_may_start;
                  end
                end
                14'h0106: meter_deadline   <= bus_wdata[23:0];
                14'h0101: capture_floor    <= bus_wdata;
                14'h0102: capture_deadline <= bus_wdata[23:0];
                14'h0140: begin
                  covariance_half    <= bus_wdata[1];
                  covariance_antenna <= bus_wdata[2];
                  covariance_mode    <= bus_wdata[5:4];
                  covariance_abort   <= bus_wdata[3];
                  // The array's ready depends on the mode, so it is taken in the next cycle, from the new one.
                  covariance_request <= bus_wdata[0];
                end
                default: ;
              endcase
            end
          end

        TableWait: begin
          // the actuator answers a write one cycle later
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd1) begin
            if (table_refused[host_table_antenna]) begin
              table_refused_event <= 1'b1;
              table_refused_count <= table_refused_count + 1'b1;
            end
            table_address <= table_address + 1'b1;
            state         <= Respond;
          end
        end

        CaptureWait: begin
          if (capture_read_ready) capture_read <= 1'b0;
          if (capture_read_valid) begin
            bus_rdata <= bus_addr[16] ? (bus_addr[2] ? 32'(signed'(capture_read_data[17:0]))
                                                     : 32'(signed'(capture_read_data[35:18])))
                                      : capture_read_data[31:0];
            state     <= Respond;
          end
        end

        ResultWait: begin
          if (result_read_ready) result_read <= 1'b0;
          if (result_valid) begin
            case (result_word)
              3'd0: bus_rdata <= result_re[31:0];
              3'd1: bus_rdata <= result_re[63:32];
              3'd2: bus_rdata <= 32'(signed'(result_re[65:64]));
              3'd3: bus_rdata <= result_im[31:0];
              3'd4: bus_rdata <= result_im[63:32];
              default: bus_rdata <= 32'(signed'(result_im[65:64]));
            endcase
            state <= Respond;
          end
        end

        // the actuator answers three table_clk cycles after the request, so table_word holds the answer from
        // the edge that ends wait count 3
        TableReadWait: begin
          table_read_request <= 1'b0;
          wait_count         <= wait_count + 1'b1;
          if (wait_count == 3'd4) begin
            bus_rdata <= 32'(signed'(table_word));
            state     <= Respond;
          end
        end

        MeterWait:
          if (meter_read_valid) begin
            bus_rdata <= meter_read_data;
            state     <= Respond;
          end

        StoreWait:
          if (store_ready) begin
            store_valid <= 1'b0;
            bus_rdata   <= store_write ? 32'd0 : store_rdata;
            state       <= Respond;
          end

        Respond: begin
          bus_ready <= 1'b1;
          state     <= Release;
        end

        default:
          if (!bus_valid && !bus_ready) state <= Idle;
      endcase
    end

  // sticky status flags, cleared by the next start
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_done_flag      <= 1'b0;
      capture_failed_flag    <= 1'b0;
      capture_failed_event   <= 1'b0;
      covariance_done_flag   <= 1'b0;
      generator_done_flag    <= 1'b0;
      generator_refused_flag <= 1'b0;
      solver_done_flag       <= 1'b0;
      meter_done_flag        <= 1'b0;
      meter_failed_flag      <= 1'b0;
    end else begin
      capture_failed_event <= capture_failed;
      if (capture_attempt)      {capture_done_flag, capture_failed_flag} <= 2'b00;
      if (capture_done)         capture_done_flag   <= 1'b1;
      if (capture_failed)       capture_failed_flag <= 1'b1;
      if (covariance_request)   covariance_done_flag <= 1'b0;
      if (covariance_done)      covariance_done_flag <= 1'b1;
      if (generator_start)      {generator_done_flag, generator_refused_flag} <= 2'b00;
      if (generator_done)       generator_done_flag <= 1'b1;
      if (generator_refused || coefficient_refused || coefficient_discarded) generator_refused_flag <= 1'b1;
      if (solver_start)         solver_done_flag <= 1'b0;
      if (solver_done)          solver_done_flag <= 1'b1;
      if (meter_attempt)        {meter_done_flag, meter_failed_flag} <= 2'b00;
      if (meter_done)           meter_done_flag   <= 1'b1;
      if (meter_failed)         meter_failed_flag <= 1'b1;
    end

endmodule
