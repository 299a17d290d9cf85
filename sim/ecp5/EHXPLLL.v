// Behavioural simulation model of the ECP5 EHXPLLL.
`timescale 1ns / 1fs
// A timed model, not logic: blocking updates, initialised state, zero delays
// and string parameters of mixed length are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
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
    /* verilator lint_off UNUSEDPARAM */
    parameter CLKOP_TRIM_POL   = "RISING",     // trims, lock modes and standby options are not modelled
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
    /* verilator lint_on UNUSEDPARAM */
) (
    input  CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    input  CLKFB,            // the loop is closed inside the model, see below
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  PLLWAKESYNC,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    input  STDBY,
    input  RST,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    // The dividers follow the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and
    // Usage Guide: the phase detector compares CLKI divided by CLKI_DIV with
    // the feedback output divided by CLKFB_DIV, so the VCO runs at
    // f(CLKI) x CLKFB_DIV x (feedback output divider) / CLKI_DIV and output x
    // at f(VCO) / CLKx_DIV.
    //
    // An output's phase is (CPHASE - (DIV - 1)) + FPHASE / 8 VCO cycles, so
    // CPHASE = DIV - 1 with FPHASE = 0 is no shift, as in instances made by
    // Lattice's tools. The feedback output is aligned to the reference, which
    // moves every output by the feedback output's own phase.
    //
    // The model measures each period of the divided reference and places the
    // VCO edges of the next period evenly from its start, so the outputs
    // follow a reference that drifts and keep their phase to it. The feedback
    // is taken to be the feedback output itself with no added delay, so CLKFB
    // is not used. Dynamic phase adjustment and the output enables ENCLKOx
    // are not modelled.
    localparam integer LOCK_PERIODS = 16;     // phase detector periods to LOCK

    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? CLKOP_DIV  :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;
    localparam integer FEEDBACK_CPHASE =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? CLKOP_CPHASE  :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE : CLKOS3_CPHASE;
    localparam integer FEEDBACK_FPHASE =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? CLKOP_FPHASE  :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_FPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_FPHASE : CLKOS3_FPHASE;

    // VCO half cycles in one phase detector period
    localparam integer HALF_TICKS = 2 * CLKFB_DIV * FEEDBACK_DIV;

    initial
        if (FEEDBACK_DIV == 0) begin
            $display("EHXPLLL %m: FEEDBK_PATH \"%s\" is not modelled", FEEDBK_PATH);
            $finish;
        end

    function real phase_cycles(input integer cphase, input integer div, input integer fphase);
        phase_cycles = (cphase - (div - 1)) + fphase / 8.0;
    endfunction

    // Delay of an output's rising edge after the aligned edge, in VCO
    // cycles, brought into one period of that output.
    function real output_delay(input integer cphase, input integer div, input integer fphase);
        real shift;
        begin
            shift = phase_cycles(cphase, div, fphase)
                    - phase_cycles(FEEDBACK_CPHASE, FEEDBACK_DIV, FEEDBACK_FPHASE);
            while (shift < 0.0) shift = shift + div;
            while (shift >= div) shift = shift - div;
            output_delay = shift;
        end
    endfunction

    localparam ENABLE_OP  = CLKOP_ENABLE  == "ENABLED";
    localparam ENABLE_OS  = CLKOS_ENABLE  == "ENABLED";
    localparam ENABLE_OS2 = CLKOS2_ENABLE == "ENABLED";
    localparam ENABLE_OS3 = CLKOS3_ENABLE == "ENABLED";

    localparam real DELAY_OP  = output_delay(CLKOP_CPHASE,  CLKOP_DIV,  CLKOP_FPHASE);
    localparam real DELAY_OS  = output_delay(CLKOS_CPHASE,  CLKOS_DIV,  CLKOS_FPHASE);
    localparam real DELAY_OS2 = output_delay(CLKOS2_CPHASE, CLKOS2_DIV, CLKOS2_FPHASE);
    localparam real DELAY_OS3 = output_delay(CLKOS3_CPHASE, CLKOS3_DIV, CLKOS3_FPHASE);

    // REFERENCE
    wire  stopped = RST || STDBY;
    integer reference_count = 0;
    integer edges_seen = 0;
    integer stable_periods = 0;
    real    edge_time = 0.0;
    real    period = 0.0;
    integer edge_number = 0;

    always @(posedge CLKI or posedge stopped)
        if (stopped) begin
            reference_count = 0;
            edges_seen      = 0;
            stable_periods  = 0;
            LOCK            = 1'b0;
        end else begin
            if (reference_count == 0) begin
                if (edges_seen > 0) begin
                    if (period > 0.0 && ($realtime - edge_time) > 0.99 * period
                        && ($realtime - edge_time) < 1.01 * period)
                        stable_periods = stable_periods + 1;
                    else
                        stable_periods = 0;
                    period = $realtime - edge_time;
                end
                edge_time   = $realtime;
                edges_seen  = edges_seen + 1;
                edge_number = edge_number + 1;
                if (stable_periods >= LOCK_PERIODS) LOCK = 1'b1;
                if (stable_periods == 0) LOCK = 1'b0;
            end
            reference_count = (reference_count + 1) % CLKI_DIV;
        end

    // The reference is lost when no phase detector edge comes for two periods.
    always begin
        if (period > 0.0) #(period / 2.0);
        else              #100.0;
        if (LOCK && ($realtime - edge_time) > 2.0 * period) begin
            LOCK           = 1'b0;
            stable_periods = 0;
            edges_seen     = 0;
        end
    end

    // VCO AND OUTPUT DIVIDERS
    // Half cycles of the VCO are counted from the first measured period on,
    // so that every output starts aligned to a phase detector edge.
    integer half_tick = 0;
    integer handled = 0;
    integer count_op = 0, count_os = 0, count_os2 = 0, count_os3 = 0;
    reg     running = 1'b0;
    reg     edge_due;
    real    anchor, step, target;

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK   = 1'b0;
    end

    always begin
        wait (!stopped && edges_seen >= 2 && edge_number != handled);
        if (!running) begin
            running   = 1'b1;
            count_op  = 0;
            count_os  = 0;
            count_os2 = 0;
            count_os3 = 0;
        end
        handled = edge_number;
        anchor  = edge_time;
        step    = period / HALF_TICKS;
        for (half_tick = 0; half_tick < HALF_TICKS && handled == edge_number && !stopped; half_tick = half_tick + 1) begin
            target = anchor + half_tick * step;
            edge_due = (ENABLE_OP  && (count_op  == 0 || count_op  == CLKOP_DIV))
                    || (ENABLE_OS  && (count_os  == 0 || count_os  == CLKOS_DIV))
                    || (ENABLE_OS2 && (count_os2 == 0 || count_os2 == CLKOS2_DIV))
                    || (ENABLE_OS3 && (count_os3 == 0 || count_os3 == CLKOS3_DIV));

            // Once locked, a half cycle in which no enabled output moves is
            // counted without waiting for it, to save simulator time slots.
            // An early reference edge or RST in such a gap is then seen at the
            // next output edge or at the end of the period.
            if (target > $realtime && (edge_due || !LOCK || half_tick == HALF_TICKS - 1))
                #(target - $realtime);
            if (handled == edge_number && !stopped && edges_seen >= 2) begin
                // each output rises at count 0 and falls half way, after its phase delay
                if (ENABLE_OP) begin
                    if (count_op == 0)               CLKOP  <= #(DELAY_OP  * 2.0 * step) 1'b1;
                    else if (count_op == CLKOP_DIV)  CLKOP  <= #(DELAY_OP  * 2.0 * step) 1'b0;
                end
                if (ENABLE_OS) begin
                    if (count_os == 0)               CLKOS  <= #(DELAY_OS  * 2.0 * step) 1'b1;
                    else if (count_os == CLKOS_DIV)  CLKOS  <= #(DELAY_OS  * 2.0 * step) 1'b0;
                end
                if (ENABLE_OS2) begin
                    if (count_os2 == 0)              CLKOS2 <= #(DELAY_OS2 * 2.0 * step) 1'b1;
                    else if (count_os2 == CLKOS2_DIV) CLKOS2 <= #(DELAY_OS2 * 2.0 * step) 1'b0;
                end
                if (ENABLE_OS3) begin
                    if (count_os3 == 0)              CLKOS3 <= #(DELAY_OS3 * 2.0 * step) 1'b1;
                    else if (count_os3 == CLKOS3_DIV) CLKOS3 <= #(DELAY_OS3 * 2.0 * step) 1'b0;
                end
                count_op  = (count_op  + 1) % (2 * CLKOP_DIV);
                count_os  = (count_os  + 1) % (2 * CLKOS_DIV);
                count_os2 = (count_os2 + 1) % (2 * CLKOS2_DIV);
                count_os3 = (count_os3 + 1) % (2 * CLKOS3_DIV);
            end
        end
        if (stopped || edges_seen < 2) begin
            running = 1'b0;
            CLKOP   = 1'b0;
            CLKOS   = 1'b0;
            CLKOS2  = 1'b0;
            CLKOS3  = 1'b0;
        end
    end

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = (FEEDBK_PATH == "INT_OS")  ? CLKOS  :
                      (FEEDBK_PATH == "INT_OS2") ? CLKOS2 :
                      (FEEDBK_PATH == "INT_OS3") ? CLKOS3 : CLKOP;
endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
