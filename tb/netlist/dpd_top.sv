// dpd_top for the netlist run: the synthesized netlist (module dpd_top_netlist) under the name the testbench uses
module dpd_top (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        bb_clk_p,
  input  logic [11:0] bb_d_p,
  input  logic        obs_clk_p,
  input  logic [5:0]  obs_d_p,
  output logic        dac_clk_p,
  output logic [11:0] dac_d_p,
  output logic        bb_train_req,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_alarm,
  output logic        spi_sclk,
  output logic        spi_mosi,
  output logic        spi_dac_cs_n,
  output logic        spi_adc_cs_n,
  input  logic        spi_miso,
  output logic        dac_reset_n,
  output logic        adc_reset_n,
  output logic [1:0]  pa_en,
  output logic        obs_sel
);

  dpd_top_netlist netlist (.*);

  // Names that tests outside the smoke list reach into. The flattened netlist has none of them, so they are
  // declared here with the widths of the RTL and held idle. They only let tb_top compile, and no smoke check
  // reads them. Clocks stay low and resets high, so the testbench's monitors on them never fire.
  logic         sample_clk = 1'b0, adapt_clk = 1'b0, ctrl_clk = 1'b0;
  logic         ctrl_rst = 1'b1, sample_rst = 1'b1, dac_rst = 1'b1, bb_rst = 1'b1, obs_rst = 1'b1;
  logic         alarm_rst = 1'b1, registers_adapt_rst = 1'b1;
  logic [5:0]   soft_reset = '0;
  logic         bb_valid = 1'b0, obs_valid = 1'b0, bb_aligned = 1'b0, obs_aligned = 1'b0, obs_train_req = 1'b0;
  logic [63:0]  bb_data = '0;
  logic [31:0]  obs_data = '0;
  logic         sample_obs_select = 1'b0;
  logic [208:0] sample_word = '0, sample_config = '0;

  // adaptation strobes and results
  logic         capture_start = 1'b0, capture_start_ready = 1'b0, capture_done = 1'b0, capture_failed = 1'b0;
  logic [1:0]   capture_end_cause = '0;
  logic         covariance_start = 1'b0, covariance_half = 1'b0, covariance_busy = 1'b0, covariance_done = 1'b0;
  logic         meter_done = 1'b0, meter_failed = 1'b0, meter_busy_antenna = 1'b0;
  logic [1:0]   covariance_mode = '0;
  logic [31:0]  covariance_cycles = '0;
  logic         solver_start = 1'b0, solver_antenna = 1'b0, solver_active_bank = 1'b0, solver_done = 1'b0;
  logic signed [5:0] solver_lambda_log2 = '0;
  logic [2:0]   solver_step_shift = '0;
  logic [1:0]   solver_flag = '0;
  logic [5:0]   solver_flag_unknown = '0;
  logic [31:0]  solver_cycles = '0;
  logic         generator_start = 1'b0, generator_antenna = 1'b0, generator_done = 1'b0, generator_busy = 1'b0;
  logic         bus_valid = 1'b0, bus_done = 1'b0, bus_write = 1'b0;
  logic [23:0]  bus_addr = '0;
  logic [31:0]  bus_wdata = '0;

  if (1) begin : buffers
    logic [35:0] memory_y = '0;
    for (genvar group = 0; group < 8; group++) begin : x_group
      logic        group_write = 1'b0;
      logic [13:0] group_address = '0;
      logic [3:0]  group_x = '0;
      logic [3:0]  memory [16384];
    end
    logic        complete = 1'b0;
    for (genvar bank = 0; bank < 4; bank++) begin : y_bank
      logic [35:0] memory [2048];
    end
  end

  if (1) begin : array
    logic [131:0] result_memory [1024];
  end

  if (1) begin : adapt_registers
    logic        capture_half = 1'b0, covariance_antenna = 1'b0, accepted_write = 1'b0, capture_attempt = 1'b0;
    logic [1:0]  swap = '0;
    logic [31:0] bus_wdata = '0;
    logic        readback_refused_event = 1'b0;
  end

  if (1) begin : adapt_bus
    logic ack = 1'b0;
  end

  if (1) begin : guard
    logic mute_event = 1'b0;
  end

  if (1) begin : interleaved_meter
    logic complete = 1'b0;
  end

  if (1) begin : damped_solver
    logic [3:0]  run = '0;
    logic        busy = 1'b0, reader_active = 1'b0;
    logic [2:0]  outstanding = '0;
    logic [31:0] run_cycles = '0;
    logic [5:0]  unknowns = '0;
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : antennas
    if (1) begin : gmp
      logic        write_enable = 1'b0;
      logic [9:0]  write_address = '0;
      for (genvar branch_index = 0; branch_index < 8; branch_index++) begin : branch
        if (1) begin : lane
          logic [35:0] gain_table [1024];
        end
      end
    end
  end

  if (1) begin : baseband_link
    netlist_align_names align ();
  end

  if (1) begin : observation_link
    netlist_align_names align ();
  end

  if (1) begin : dac_link
    logic        writing = 1'b0, read = 1'b0, dac_sclk = 1'b0;
    logic [63:0] write_data = '0;
    logic [3:0]  slips = '0;
    if (1) begin : buffer
      logic        wr_full = 1'b0, rd_empty = 1'b1;
      logic [63:0] rd_data = '0;
    end
  end

  if (1) begin : sample_crossing
    logic         req = 1'b0, req_seen = 1'b0, req_last = 1'b0;
    logic [208:0] hold = '0;
  end

endmodule

// names of a receive link's alignment that the reset-edge tests watch
module netlist_align_names;
  logic [3:0] state = '0;
  logic [4:0] phase = '0, phase_reference = '0;
  logic [1:0] take_phase = '0;
  logic       alarm_phase = 1'b0;
endmodule
