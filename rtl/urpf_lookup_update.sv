// Commit tracking for the lookup partition: overlays, drain state, forced commit and done.
module urpf_lookup_update
    import urpf_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic [5:0]             marker,       // commit at the address stage of levels 0 to 4 and the masks
    input  logic [MACRO_COUNT-1:0] commit_mask,  // valid with marker[0]
    input  logic [15:0]            wait_limit,
    input  logic [MACRO_COUNT-1:0] drain,        // macro written in this cycle
    output logic [MACRO_COUNT-1:0] overlay,      // staged row answers lookups in this cycle
    output logic                   force_slot,   // next slot to enter is forced
    output logic                   done
);

    logic [MACRO_COUNT-1:0] unwritten;
    logic [MACRO_COUNT-1:0] overlay_active;
    logic [MACRO_COUNT-1:0] unwritten_now;
    logic [MACRO_COUNT-1:0] overlay_start;
    logic [15:0]            age;
    logic                   waiting;
    logic                   marker_passed;

    // OVERLAY START PER LEVEL
    assign unwritten_now = unwritten | (marker[0] ? commit_mask : '0);

    always_comb begin
        overlay_start = '0;
        overlay_start[MACRO_LEVEL0] = marker[0];
        for (int level = 1; level <= 4; level++) begin
            overlay_start[2*level-1] = marker[level];
            overlay_start[2*level] = marker[level];
        end
        overlay_start[MACRO_ECMP] = marker[5];
        overlay_start[MACRO_FEASIBLE] = marker[5];
    end

    assign overlay = overlay_active | (overlay_start & unwritten_now);

    // DRAIN STATE
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            unwritten <= '0;
            overlay_active <= '0;
        end else begin
            unwritten <= unwritten_now & ~drain;
            overlay_active <= overlay & ~drain;
        end
    end

    // WAIT LIMIT
    // The wait starts once the marker has passed the mask stage, so that every
    // overlay is active and a forced slot never costs a lookup for a row that
    // would have drained on its own. The limit is compared in every cycle, so a
    // new WAIT value also applies to a commit that is already waiting.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            waiting <= 1'b0;
        end else if (marker[5]) begin
            waiting <= 1'b1;
        end else if (force_slot | ~|unwritten) begin
            waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (marker[5]) begin
            age <= 16'd1;
        end else if (waiting & (age != 16'hffff)) begin
            age <= age + 16'd1;
        end
    end

    assign force_slot = waiting & (wait_limit != 16'd0) & (age >= wait_limit) & (|unwritten);

    // DONE
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            marker_passed <= 1'b0;
            done <= 1'b0;
        end else begin
            marker_passed <= (marker_passed | marker[5]) & ~(marker_passed & ~|unwritten);
            done <= marker_passed & ~|unwritten;
        end
    end

endmodule
