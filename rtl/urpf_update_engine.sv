// Update engine: checks queue words and broadcasts staging writes and commits.
module urpf_update_engine
    import urpf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [38:0] word,
    output logic        word_pop,
    output logic        tbl_valid,
    output logic [3:0]  tbl_mem,
    output logic [7:0]  tbl_row,
    output logic [2:0]  tbl_chunk,
    output logic [31:0] tbl_data,
    output logic        tbl_commit,
    output logic [10:0] tbl_mask,
    input  logic [3:0]  tbl_done,       // registered pulses, one per partition
    output logic        eng_commit,
    output logic        eng_discard,
    output logic [2:0]  eng_error
);

    // WORD FIELDS
    logic [31:0] payload;
    logic [3:0]  macro;
    logic        header;
    logic        last;
    logic        reserved;
    logic [7:0]  row;
    logic        macro_unknown;
    logic        macro_mask;
    logic [10:0] macro_select;
    logic [3:0]  macro_chunks;

    assign payload = word[31:0];
    assign macro = word[35:32];
    assign header = word[36];
    assign last = word[37];
    assign reserved = word[38];
    assign row = payload[7:0];

    assign macro_unknown = int'(macro) >= MACRO_COUNT;
    assign macro_mask = (int'(macro) == MACRO_ECMP) | (int'(macro) == MACRO_FEASIBLE);

    always_comb begin
        macro_select = 11'd0;
        if (!macro_unknown) begin
            macro_select[macro] = 1'b1;
        end
    end

    // Data words per row: one for level 0, two for a bank, eight for a mask
    always_comb begin
        if (int'(macro) == MACRO_LEVEL0) begin
            macro_chunks = 4'd1;
        end else if (macro_mask) begin
            macro_chunks = 4'd8;
        end else begin
            macro_chunks = 4'd2;
        end
    end

    // TRANSACTION STATE
    logic        row_open;
    logic [3:0]  row_macro;
    logic [7:0]  row_number;
    logic [3:0]  row_chunks;
    logic [3:0]  row_count;     // data words so far, saturates at 15
    logic [10:0] headers_seen;
    logic        failed;
    logic [2:0]  failed_code;
    logic [4:0]  row_count_next;

    assign row_count_next = {1'b0, row_count} + 5'd1;

    // ERROR CHECKS
    logic error_no_header;
    logic error_macro;
    logic error_row;
    logic error_count;
    logic error_repeat;
    logic error_reserved;
    logic word_error;
    logic [2:0] word_code;

    always_comb begin
        error_no_header = 1'b0;
        error_row = 1'b0;
        error_repeat = 1'b0;
        error_macro = macro_unknown;
        if (header) begin
            error_row = macro_mask & (row[7:6] != 2'd0);
            error_count = (row_open & (row_count != row_chunks)) | last;
            error_repeat = |(headers_seen & macro_select);
            error_reserved = reserved | (payload[31:8] != 24'd0);
        end else begin
            error_no_header = ~row_open | (macro != row_macro);
            error_count = last & (row_count_next != {1'b0, row_chunks});
            error_reserved = reserved;
        end
    end

    // The lowest code wins within one word
    always_comb begin
        if (error_no_header) begin
            word_code = 3'd1;
        end else if (error_macro) begin
            word_code = 3'd2;
        end else if (error_row) begin
            word_code = 3'd3;
        end else if (error_count) begin
            word_code = 3'd4;
        end else if (error_repeat) begin
            word_code = 3'd5;
        end else if (error_reserved) begin
            word_code = 3'd6;
        end else begin
            word_code = 3'd0;
        end
    end

    assign word_error = word_code != 3'd0;

    // WORD DECISION
    logic done_wait;
    logic stage_write;
    logic commit_now;
    logic discard_now;

    assign word_pop = word_valid & ~done_wait;
    assign stage_write = word_pop & ~header & ~word_error & ~failed & (row_count < row_chunks);
    assign commit_now = word_pop & last & ~word_error & ~failed;
    assign discard_now = word_pop & last & (word_error | failed);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_open <= 1'b0;
            headers_seen <= 11'd0;
            failed <= 1'b0;
        end else if (word_pop) begin
            if (last) begin
                row_open <= 1'b0;
                headers_seen <= 11'd0;
                failed <= 1'b0;
            end else begin
                if (header) begin
                    row_open <= 1'b1;
                    headers_seen <= headers_seen | macro_select;
                end
                failed <= failed | word_error;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_pop) begin
            if (header) begin
                row_macro <= macro;
                row_number <= row;
                row_chunks <= macro_chunks;
                row_count <= 4'd0;
            end else if (row_count != 4'd15) begin
                row_count <= row_count_next[3:0];
            end
            if (!failed) begin
                failed_code <= word_code;
            end
        end
    end

    // DONE COLLECTION
    // The next word waits until every partition has written the last commit
    logic       commit_delay;
    logic [3:0] done_seen;
    logic [3:0] done_seen_next;

    assign done_seen_next = done_seen | tbl_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_wait <= 1'b0;
            done_seen <= 4'd0;
        end else if (commit_now) begin
            done_wait <= 1'b1;
            done_seen <= 4'd0;
        end else if (done_wait) begin
            if (done_seen_next == 4'hf) begin
                done_wait <= 1'b0;
                done_seen <= 4'd0;
            end else begin
                done_seen <= done_seen_next;
            end
        end
    end

    // OUTPUT REGISTERS
    // The commit leaves one cycle after the last staging write, so a partition
    // never sees both in one cycle.
    logic stage_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_valid <= 1'b0;
            commit_delay <= 1'b0;
            tbl_commit <= 1'b0;
            eng_discard <= 1'b0;
            eng_error <= 3'd0;
        end else begin
            tbl_valid <= stage_write;
            commit_delay <= commit_now;
            tbl_commit <= commit_delay;
            eng_discard <= discard_now;
            if (discard_now) begin
                eng_error <= failed ? failed_code : word_code;
            end
        end
    end

    urpf_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_write),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        tbl_mem <= macro;
        tbl_row <= row_number;
        tbl_chunk <= row_count[2:0];
        tbl_data <= payload;
    end

    always_ff @(posedge clk) begin
        if (commit_now) begin
            tbl_mask <= headers_seen;
        end
    end

    assign eng_commit = tbl_commit;

endmodule
