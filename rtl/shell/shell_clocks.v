// ---------------------------------------------------------------------------
// shell_clocks.v : PLL A (tx, HyperRAM) and PLL B (core)
// ---------------------------------------------------------------------------
module shell_clocks (
    input  clk_25m,
    output clk_tx,
    output clk_hram,
    output clk_hram_90,
    output clk_core,
    output pll_a_locked,
    output pll_b_locked
);

    // PLL A: VCO 500 MHz, 125 MHz, 100 MHz and 100 MHz at 90 degrees
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (5),
        .CLKOS_CPHASE    (1),
        .CLKOS_FPHASE    (0),
        // 90 degrees of 10 ns is 1.25 VCO periods
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (5),
        .CLKOS2_CPHASE   (2),
        .CLKOS2_FPHASE   (2)
    ) pll_a (
        // unused PLL outputs are left open
        // verilator lint_off PINCONNECTEMPTY
        .CLKI         (clk_25m),
        .CLKFB        (clk_tx),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_tx),
        .CLKOS        (clk_hram),
        .CLKOS2       (clk_hram_90),
        .CLKOS3       (),
        .LOCK         (pll_a_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
        // verilator lint_on PINCONNECTEMPTY
    );

    // PLL B: reference divided by 5, VCO 630 MHz, 90 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (5),
        .CLKFB_DIV       (18),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (7),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0)
    ) pll_b (
        // unused PLL outputs are left open
        // verilator lint_off PINCONNECTEMPTY
        .CLKI         (clk_25m),
        .CLKFB        (clk_core),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_core),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_b_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
        // verilator lint_on PINCONNECTEMPTY
    );

endmodule
