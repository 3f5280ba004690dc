// EHXPLLL behavioural model: VCO edges are placed by subdividing every CLKI period
`timescale 1ps/1ps
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The model ignores CLKFB, the dynamic phase ports and the ENCLK inputs. The VCO runs at
  // CLKI / CLKI_DIV * CLKFB_DIV * (divider of the feedback output), and each output's phase is
  // (CPHASE - (DIV - 1)) + FPHASE / 8 VCO periods, so CPHASE = DIV - 1 is zero phase as ecppll writes it.
  // LOCK is asserted after LOCK_EDGES reference edges of steady period and drops when the
  // reference stops or changes period by more than 1 %.

`ifdef ECP5_PLL_LOCK_EDGES
  localparam int LOCK_EDGES = `ECP5_PLL_LOCK_EDGES;
`else
  localparam int LOCK_EDGES = 32;
`endif

  localparam int FB_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
                          FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                          FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

  // Half-VCO ticks per reference period
  localparam int TICKS = 2 * CLKFB_DIV * FB_DIV / CLKI_DIV;

  function automatic int div_of(int o);
    case (o)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int shift_of(int o);
    int cphase;
    int fphase;
    case (o)
      0:       begin cphase = CLKOP_CPHASE;  fphase = CLKOP_FPHASE;  end
      1:       begin cphase = CLKOS_CPHASE;  fphase = CLKOS_FPHASE;  end
      2:       begin cphase = CLKOS2_CPHASE; fphase = CLKOS2_FPHASE; end
      default: begin cphase = CLKOS3_CPHASE; fphase = CLKOS3_FPHASE; end
    endcase
    return 16 * (((cphase - (div_of(o) - 1)) % div_of(o) + div_of(o)) % div_of(o)) + 2 * fphase;
  endfunction

  function automatic bit enabled(int o);
    case (o)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  longint last_edge  = 0;
  longint period     = 0;
  int     steady     = 0;
  logic   locked     = 1'b0;
  logic   running    = 1'b0;
  logic [3:0] out    = '0;

  initial begin
    if ((2 * CLKFB_DIV * FB_DIV) % CLKI_DIV != 0)
      $error("EHXPLLL model: CLKI_DIV must divide 2 * CLKFB_DIV * feedback divider");
  end

  // Reference period and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady  = 0;
      locked  = 1'b0;
      running = 1'b0;
      period  = 0;
    end else begin
      if (last_edge != 0) begin
        if (period != 0 && ($time - last_edge) * 100 > period * 101 ||
                           ($time - last_edge) * 100 < period * 99) begin
          steady = 0;
          locked = 1'b0;
        end else if (steady < LOCK_EDGES) begin
          steady++;
        end else begin
          locked = 1'b1;
        end
        period  = $time - last_edge;
        running = 1'b1;
      end
      last_edge = $time;
    end
  end

  // Loss of reference
  initial forever begin
    if (period == 0) #(1000);
    else begin
      // A period is at least a few hundred ps, so this delay is never zero
      /* verilator lint_off ZERODLY */
      #(period / 4);
      /* verilator lint_on ZERODLY */
      if (period != 0 && $time - last_edge > period + period / 2) begin
        steady  = 0;
        locked  = 1'b0;
        running = 1'b0;
        period  = 0;
      end
    end
  end

  // Output edges
  // Positions are counted in sixteenths of a VCO period. Each output rises where its phase is zero and
  // falls half a period later, and the loop only visits positions where some output can change.
  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic int step_of();
    int s;
    s = TICKS * 8;
    for (int o = 0; o < 4; o++) s = gcd(s, gcd(8 * div_of(o), shift_of(o)));
    return s;
  endfunction

  localparam int UNITS = TICKS * 8;
  localparam int STEP  = step_of();

  longint base = 0;

  initial forever begin
    @(posedge CLKI);
    if (running && !RST) begin : one_period
      longint start;
      longint this_period;
      start       = $time;
      this_period = period;
      for (int k = 0; k < UNITS; k += STEP) begin
        longint due;
        due = start + this_period * k / UNITS;
        /* verilator lint_off ZERODLY */
        if (due > $time) #(due - $time);
        /* verilator lint_on ZERODLY */
        if (RST || !running) disable one_period;
        for (int o = 0; o < 4; o++) begin
          longint phase;
          phase = (base + k - shift_of(o)) % (16 * div_of(o));
          if (phase < 0) phase += 16 * div_of(o);
          if (phase == 0)               out[o] = enabled(o);
          else if (phase == 8 * div_of(o)) out[o] = 1'b0;
        end
      end
      base += UNITS;
    end
  end

  assign CLKOP    = out[0];
  assign CLKOS    = out[1];
  assign CLKOS2   = out[2];
  assign CLKOS3   = out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out[0];

endmodule
