// ---------------------------------------------------------------------------
// EHXPLLL.v : behavioral model of the ECP5 PLL
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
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
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter STDBY_ENABLE     = "DISABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input      CLKI,
    input      CLKFB,
    input      PHASESEL1,
    input      PHASESEL0,
    input      PHASEDIR,
    input      PHASESTEP,
    input      PHASELOADREG,
    input      STDBY,
    input      PLLWAKESYNC,
    input      RST,
    input      ENCLKOP,
    input      ENCLKOS,
    input      ENCLKOS2,
    input      ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output     INTLOCK,
    output     REFCLK,
    output     CLKINTFB
);

    // Lock is reported after 32 stable input periods and lost when the input
    // stops for three periods. Test benches can force lost_lock.
    real    input_period = 0.0;
    real    last_edge    = -1.0;
    real    vco_period;
    integer stable       = 0;
    reg     lost_lock    = 1'b0;
    event   start;

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK   = 1'b0;
    end

    always @(posedge CLKI) begin
        if (last_edge >= 0.0)
            input_period = $realtime - last_edge;
        last_edge = $realtime;
        if (stable < 32)
            stable = stable + 1;
        if (stable == 32 && !LOCK && !lost_lock && !RST) begin
            vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            LOCK = 1'b1;
            -> start;
        end
    end

    always begin
        #1;
        if (LOCK && (lost_lock || RST || ($realtime - last_edge > 3.0 * input_period))) begin
            LOCK   = 1'b0;
            stable = 0;
        end
    end

    task automatic run;
        input integer which;
        input integer divide;
        input integer cphase;
        input integer fphase;
        real half;
        begin
            half = vco_period * divide / 2.0;
            #(vco_period * ((cphase - CLKOP_CPHASE) + fphase / 8.0));
            while (LOCK) begin
                case (which)
                    0: CLKOP  = 1'b1;
                    1: CLKOS  = 1'b1;
                    2: CLKOS2 = 1'b1;
                    default: CLKOS3 = 1'b1;
                endcase
                #(half);
                case (which)
                    0: CLKOP  = 1'b0;
                    1: CLKOS  = 1'b0;
                    2: CLKOS2 = 1'b0;
                    default: CLKOS3 = 1'b0;
                endcase
                #(half);
            end
        end
    endtask

    always @(start) run(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    always @(start) if (CLKOS_ENABLE == "ENABLED") run(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    always @(start) if (CLKOS2_ENABLE == "ENABLED") run(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    always @(start) if (CLKOS3_ENABLE == "ENABLED") run(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKFB;

endmodule
