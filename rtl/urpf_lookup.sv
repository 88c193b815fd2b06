// Lookup partition: trie walk, mask check and verdict for one port, with staged table updates.
module urpf_lookup
    import urpf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,          // connected when the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,
    input  logic [1:0]  port_id,
    input  logic        cfg_enable,
    input  logic [15:0] cfg_wait_limit,
    input  logic        req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] req_data,         // bits 63 and 62 are reserved
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        vrd_valid,
    output logic [23:0] vrd_data,
    output logic        drop_valid,
    output logic [5:0]  drop_iif,
    output logic        err_foreign,
    output logic        err_entry,
    output logic        evt_forced,
    input  logic        tbl_valid,
    input  logic [3:0]  tbl_mem,
    input  logic [7:0]  tbl_row,
    input  logic [2:0]  tbl_chunk,
    input  logic [31:0] tbl_data,
    input  logic        tbl_commit,
    input  logic [10:0] tbl_mask,
    output logic        tbl_done
);

    assign scan_out = '0;

    // INPUT REGISTER
    logic                   reset_n;
    logic                   request_valid;
    logic [61:0]            request_data;
    logic                   enable;
    logic [1:0]             port;
    logic [15:0]            wait_limit;
    logic                   forced;
    logic                   commit;
    logic [MACRO_COUNT-1:0] commit_mask;
    logic                   table_write;
    logic [3:0]             table_macro;
    logic [7:0]             table_row;
    logic [2:0]             table_chunk;
    logic [31:0]            table_data;
    logic                   force_slot;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        request_data <= req_data[61:0];
        enable <= cfg_enable;
        port <= port_id;
        wait_limit <= cfg_wait_limit;
        commit_mask <= tbl_mask;
        table_macro <= tbl_mem;
        table_row <= tbl_row;
        table_chunk <= tbl_chunk;
        table_data <= tbl_data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            commit <= 1'b0;
            table_write <= 1'b0;
            forced <= 1'b0;
        end else begin
            request_valid <= req_valid;
            commit <= tbl_commit;
            table_write <= tbl_valid;
            forced <= force_slot;
        end
    end

    // STAGING REGISTERS
    logic [MACRO_COUNT-1:0] staging_write;
    logic [7:0]             level0_staged_row;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]            level0_staged_data;  // only the entry in bits 15 to 0 is looked up
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]             bank_staged_row [1:8];
    logic [63:0]            bank_staged_data [1:8];
    logic [5:0]             mask_staged_row [0:1];
    logic [255:0]           mask_staged_data [0:1];

    for (genvar macro = 0; macro < MACRO_COUNT; macro++) begin : g_staging_write
        assign staging_write[macro] = table_write & (table_macro == 4'(macro));
    end

    urpf_lookup_staging #(
        .CHUNKS    (1),
        .ROW_WIDTH (8)
    ) u_staging_level0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .write       (staging_write[MACRO_LEVEL0]),
        .chunk       (table_chunk),
        .row         (table_row),
        .data        (table_data),
        .staged_row  (level0_staged_row),
        .staged_data (level0_staged_data)
    );

    for (genvar bank = 1; bank <= 8; bank++) begin : g_staging_bank
        urpf_lookup_staging #(
            .CHUNKS    (2),
            .ROW_WIDTH (8)
        ) u_staging (
            .clk         (clk),
            .scan_en     (scan_en),
            .write       (staging_write[bank]),
            .chunk       (table_chunk),
            .row         (table_row),
            .data        (table_data),
            .staged_row  (bank_staged_row[bank]),
            .staged_data (bank_staged_data[bank])
        );
    end

    for (genvar table_index = 0; table_index < 2; table_index++) begin : g_staging_mask
        urpf_lookup_staging #(
            .CHUNKS    (8),
            .ROW_WIDTH (6)
        ) u_staging (
            .clk         (clk),
            .scan_en     (scan_en),
            .write       (staging_write[MACRO_ECMP + table_index]),
            .chunk       (table_chunk),
            .row         (table_row[5:0]),
            .data        (table_data),
            .staged_row  (mask_staged_row[table_index]),
            .staged_data (mask_staged_data[table_index])
        );
    end

    // COMMIT TRACKING
    logic [5:0]             marker;
    logic [MACRO_COUNT-1:0] drain;
    logic [MACRO_COUNT-1:0] overlay;

    urpf_lookup_update u_update (
        .clk         (clk),
        .reset_n     (reset_n),
        .marker      (marker),
        .commit_mask (commit_mask),
        .wait_limit  (wait_limit),
        .drain       (drain),
        .overlay     (overlay),
        .force_slot  (force_slot),
        .done        (tbl_done)
    );

    // CLASSIFY
    logic [7:0] request_iif;
    logic [1:0] request_mode;
    logic       foreign;
    logic       read_level0;
    slot_t      entry_slot;

    assign request_iif = request_data[IIF_LSB +: 8];
    assign request_mode = request_data[MODE_LSB +: 2];
    assign foreign = (request_iif >> IF_INDEX_WIDTH) != {6'd0, port};
    assign read_level0 = request_valid & enable & (request_mode != MODE_OFF) & ~foreign & ~forced;

    always_comb begin
        entry_slot.valid = request_valid;
        entry_slot.marker = commit;
        entry_slot.handle = request_data[HANDLE_LSB +: HANDLE_WIDTH];
        entry_slot.iif = request_iif;
        entry_slot.mode = request_mode;
        entry_slot.decided = ~read_level0;
        entry_slot.active = read_level0;
        entry_slot.set = '0;
        entry_slot.drop = 1'b0;
        entry_slot.reason = PASS_NOT_CHECKED;
        if (!enable) begin
            entry_slot.reason = PASS_DISABLED;
        end else if (request_mode == MODE_OFF) begin
            entry_slot.reason = PASS_OFF;
        end else if (foreign) begin
            entry_slot.drop = 1'b1;
            entry_slot.reason = DROP_FOREIGN;
        end
    end

    // LEVEL 0
    logic        level0_row_match;
    logic        level0_hit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] level0_read_data;  // only the entry in bits 15 to 0 is looked up
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  level0_address;

    assign marker[0] = commit;
    assign level0_row_match = (request_data[31:24] == level0_staged_row);

    // A staged row is written when the lookup leaves the macro idle or reads that row
    assign drain[MACRO_LEVEL0] = overlay[MACRO_LEVEL0] & (~read_level0 | level0_row_match);
    assign level0_address = read_level0 ? request_data[31:24] : level0_staged_row;

    always_ff @(posedge clk) begin
        level0_hit <= read_level0 & overlay[MACRO_LEVEL0] & level0_row_match;
    end

    urpf_sram_256x32 u_level0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (read_level0 | drain[MACRO_LEVEL0]),
        .write      (drain[MACRO_LEVEL0]),
        .address    (level0_address),
        .write_data (level0_staged_data),
        .read_data  (level0_read_data)
    );

    // WALK
    // Stages pass whole slots through arrays, and fields are read from local copies only
    slot_t       address_slot [1:5];
    logic [10:0] address_index [1:4];
    logic [1:0]  address_read [1:4];
    slot_t       decode_next [0:4];
    logic [1:0]  entry_type [0:4];
    logic [10:0] entry_base [0:4];

    assign entry_type[0] = level0_hit ? level0_staged_data[15:14] : level0_read_data[15:14];
    assign entry_base[0] = level0_hit ? level0_staged_data[10:0] : level0_read_data[10:0];

    for (genvar level = 0; level <= 4; level++) begin : g_level
        localparam int SOURCE_WIDTH = 24 - 6 * level;

        slot_t stage_input;
        slot_t decode_slot;
        slot_t next;

        // Address stage
        if (level > 0) begin : g_address
            urpf_lookup_level u_level (
                .clk           (clk),
                .scan_en       (scan_en),
                .read          (address_read[level]),
                .index         (address_index[level]),
                .overlay       (overlay[2*level -: 2]),
                .staged_row_a  (bank_staged_row[2*level-1]),
                .staged_row_b  (bank_staged_row[2*level]),
                .staged_data_a (bank_staged_data[2*level-1]),
                .staged_data_b (bank_staged_data[2*level]),
                .drain         (drain[2*level -: 2]),
                .entry_type    (entry_type[level]),
                .entry_base    (entry_base[level])
            );

            assign stage_input = address_slot[level];
            assign marker[level] = stage_input.marker;
        end else begin : g_entry
            assign stage_input = entry_slot;
        end

        always_ff @(posedge clk) begin
            decode_slot <= stage_input;
            if (!reset_n) begin
                decode_slot.valid <= 1'b0;
                decode_slot.marker <= 1'b0;
                decode_slot.active <= 1'b0;
            end
        end

        // Data stage: the entry ends the walk or points into the next level
        always_comb begin
            next = decode_slot;
            if (decode_slot.active) begin
                if (entry_type[level] == ENTRY_POINTER && level < 4) begin
                    next.active = 1'b1;
                end else begin
                    next.active = 1'b0;
                    next.decided = 1'b1;
                    next.drop = 1'b1;
                    next.reason = DROP_MALFORMED;
                end
                if (entry_type[level] == ENTRY_EMPTY) begin
                    next.reason = DROP_NO_ROUTE;
                end
                if (entry_type[level] == ENTRY_LEAF) begin
                    next.decided = 1'b0;
                    next.drop = 1'b0;
                    next.set = entry_base[level][5:0];
                end
            end
        end

        assign decode_next[level] = next;

        if (level < 4) begin : g_next
            logic [SOURCE_WIDTH-1:0] source_decode;
            logic [10:0]             sum;
            slot_t                   address_register;

            if (level == 0) begin : g_source
                always_ff @(posedge clk) begin
                    source_decode <= request_data[SOURCE_LSB +: SOURCE_WIDTH];
                end
            end else begin : g_source
                always_ff @(posedge clk) begin
                    source_decode <= g_level[level-1].g_next.g_carry.source_address;
                end
            end

            assign sum = entry_base[level] + 11'(source_decode[SOURCE_WIDTH-1 -: 6]);

            if (level < 3) begin : g_carry
                logic [SOURCE_WIDTH-7:0] source_address;
                always_ff @(posedge clk) begin
                    source_address <= source_decode[SOURCE_WIDTH-7:0];
                end
            end

            always_ff @(posedge clk) begin
                address_register <= next;
                address_index[level+1] <= sum;
                if (!reset_n) begin
                    address_register.valid <= 1'b0;
                    address_register.marker <= 1'b0;
                    address_register.active <= 1'b0;
                    address_read[level+1] <= 2'b00;
                end else begin
                    address_read[level+1] <= {next.active & sum[2], next.active & ~sum[2]};
                end
            end

            assign address_slot[level+1] = address_register;
        end
    end

    // MASK STAGE
    slot_t      last_next;
    slot_t      mask_slot;
    logic [1:0] mask_read;
    logic       mask_bit;

    assign last_next = decode_next[4];
    assign address_slot[5] = mask_slot;
    assign marker[5] = mask_slot.marker;

    always_ff @(posedge clk) begin
        mask_slot <= last_next;
        if (!reset_n) begin
            mask_slot.valid <= 1'b0;
            mask_slot.marker <= 1'b0;
            mask_read <= 2'b00;
        end else begin
            mask_read[0] <= ~last_next.decided & (last_next.mode == MODE_STRICT);
            mask_read[1] <= ~last_next.decided & (last_next.mode == MODE_FEASIBLE);
        end
    end

    urpf_lookup_mask u_mask (
        .clk                  (clk),
        .scan_en              (scan_en),
        .read                 (mask_read),
        .set                  (mask_slot.set),
        .iif                  (mask_slot.iif),
        .overlay              (overlay[MACRO_FEASIBLE -: 2]),
        .staged_row_ecmp      (mask_staged_row[0]),
        .staged_row_feasible  (mask_staged_row[1]),
        .staged_data_ecmp     (mask_staged_data[0]),
        .staged_data_feasible (mask_staged_data[1]),
        .drain                (drain[MACRO_FEASIBLE -: 2]),
        .mask_bit             (mask_bit)
    );

    logic                    final_valid;
    logic [HANDLE_WIDTH-1:0] final_handle;
    logic [7:0]              final_iif;
    logic [1:0]              final_mode;
    logic                    final_decided;
    logic                    final_decided_drop;
    logic [2:0]              final_decided_reason;

    always_ff @(posedge clk) begin
        final_handle <= mask_slot.handle;
        final_iif <= mask_slot.iif;
        final_mode <= mask_slot.mode;
        final_decided <= mask_slot.decided;
        final_decided_drop <= mask_slot.drop;
        final_decided_reason <= mask_slot.reason;
        if (!reset_n) begin
            final_valid <= 1'b0;
        end else begin
            final_valid <= mask_slot.valid;
        end
    end

    // VERDICT
    logic       final_drop;
    logic [2:0] final_reason;
    logic       final_count;

    always_comb begin
        final_drop = final_decided_drop;
        final_reason = final_decided_reason;
        final_count = final_decided_drop & (final_decided_reason != DROP_FOREIGN);
        if (!final_decided) begin
            final_count = 1'b0;
            if (final_mode == MODE_LOOSE) begin
                final_drop = 1'b0;
                final_reason = PASS_LOOSE;
            end else if (final_mode == MODE_STRICT) begin
                final_drop = ~mask_bit;
                final_reason = mask_bit ? PASS_STRICT : DROP_STRICT;
                final_count = ~mask_bit;
            end else begin
                final_drop = ~mask_bit;
                final_reason = mask_bit ? PASS_FEASIBLE : DROP_FEASIBLE;
                final_count = ~mask_bit;
            end
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        vrd_data <= {final_reason, final_drop, final_handle};
        drop_iif <= 6'(final_iif % IF_PER_PORT);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            vrd_valid <= 1'b0;
            drop_valid <= 1'b0;
            err_foreign <= 1'b0;
            err_entry <= 1'b0;
            evt_forced <= 1'b0;
        end else begin
            vrd_valid <= final_valid;
            drop_valid <= final_valid & final_count;
            err_foreign <= final_valid & final_decided & final_decided_drop & (final_decided_reason == DROP_FOREIGN);
            err_entry <= final_valid & final_decided & final_decided_drop & (final_decided_reason == DROP_MALFORMED);
            evt_forced <= final_valid & final_decided & ~final_decided_drop & (final_decided_reason == PASS_NOT_CHECKED);
        end
    end

endmodule
