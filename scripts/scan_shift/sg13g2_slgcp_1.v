// ======================================================================
// sg13g2_slgcp_1.v
// Clock gate model for netlist simulation
// ======================================================================

// The cell's Liberty gives its function as a state table, which the
// model generator skips, so the gate is written here from that table:
// the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule
