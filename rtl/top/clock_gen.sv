// Clock generation

module clock_gen #(
  parameter int CAPTURE_A_STEPS = 0,
  parameter int CAPTURE_B_STEPS = 0
) (
  input  logic osc_clk,
  output logic core_clk,
  output logic sram_clk,
  output logic lookup_clk,
  output logic capture_clk_a,
  output logic capture_clk_b,
  output logic pll_lock
);

  // Divider plan
  // The 25 MHz phase detector sees osc_clk / 5 against sram_clk / 6, which puts
  // the VCO at 150 MHz x 3 = 450 MHz. Each output runs at 450 MHz / DIV.
  localparam int CLKI_DIV = 5;
  localparam int CLKFB_DIV = 6;
  localparam int SRAM_DIV = 3;
  localparam int LOOKUP_DIV = 5;
  localparam int CAPTURE_DIV = 3;

  // Phase of a capture clock
  // A step is one eighth of a VCO period (278 ps), so 24 steps cover one
  // sram_clk period. CPHASE of DIV - 1 is zero shift, as for the other outputs.
  localparam int CAPTURE_STEPS_MAX = 8 * CAPTURE_DIV - 1;

  if (CAPTURE_A_STEPS < 0 || CAPTURE_A_STEPS > CAPTURE_STEPS_MAX ||
      CAPTURE_B_STEPS < 0 || CAPTURE_B_STEPS > CAPTURE_STEPS_MAX) begin : bad_phase
    $error("capture phase outside 0 to %0d steps", CAPTURE_STEPS_MAX);
  end

  localparam int CAPTURE_A_CPHASE = CAPTURE_DIV - 1 + CAPTURE_A_STEPS / 8;
  localparam int CAPTURE_A_FPHASE = CAPTURE_A_STEPS % 8;
  localparam int CAPTURE_B_CPHASE = CAPTURE_DIV - 1 + CAPTURE_B_STEPS / 8;
  localparam int CAPTURE_B_FPHASE = CAPTURE_B_STEPS % 8;

  // Take core_clk straight from the oscillator pin
  assign core_clk = osc_clk;

  // Place the PLL in the upper right corner, next to SRAM A and the oscillator
  (* LOC = "EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(CLKI_DIV),
    .CLKFB_DIV(CLKFB_DIV),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(SRAM_DIV),
    .CLKOP_CPHASE(SRAM_DIV - 1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(LOOKUP_DIV),
    .CLKOS_CPHASE(LOOKUP_DIV - 1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(CAPTURE_DIV),
    .CLKOS2_CPHASE(CAPTURE_A_CPHASE),
    .CLKOS2_FPHASE(CAPTURE_A_FPHASE),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(CAPTURE_DIV),
    .CLKOS3_CPHASE(CAPTURE_B_CPHASE),
    .CLKOS3_FPHASE(CAPTURE_B_FPHASE),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD")
  ) pll (
    .CLKI(osc_clk),
    .CLKFB(sram_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(sram_clk),
    .CLKOS(lookup_clk),
    .CLKOS2(capture_clk_a),
    .CLKOS3(capture_clk_b),
    .LOCK(pll_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

endmodule
