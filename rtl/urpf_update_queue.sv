// Update queue: port register, 2048x39 macro and a two-word buffer on each side.
module urpf_update_queue (
    input  logic        clk,
    input  logic        rst_n,          // core reset, stage 2
    input  logic        rst_input_n,    // reset stage 1
    input  logic        rst_release_n,  // reset stage 4
    input  logic        scan_en,
    input  logic        upd_valid,
    input  logic [63:0] upd_data,
    output logic        upd_ready,
    output logic        word_valid,
    output logic [38:0] word,
    input  logic        word_pop,
    output logic [11:0] level
);

    localparam logic [11:0] DEPTH = 12'd2048;

    // PORT REGISTER
    logic        beat_valid;
    logic [63:0] beat;
    logic        beat_clk;
    logic [38:0] beat_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= upd_valid & upd_ready;
        end
    end

    urpf_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (upd_ready),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat <= upd_data;
    end

    // Bit 38 flags reserved bits so the engine can report error 6
    assign beat_word = {|beat[63:38], beat[37:0]};

    // WRITE BUFFER
    logic [38:0] write_head;
    logic [1:0]  write_count;
    logic        write_buffered;
    logic        write_source;
    logic        write_push;
    logic        write_pop;
    logic [38:0] write_word;

    assign write_buffered = write_count != 2'd0;
    assign write_source = write_buffered | beat_valid;

    urpf_update_buffer #(
        .WIDTH (39)
    ) u_write_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (write_push),
        .push_data (beat_word),
        .pop       (write_pop),
        .head      (write_head),
        .count     (write_count)
    );

    assign write_word = write_buffered ? write_head : beat_word;

    // ARBITRATION
    logic [11:0] issued;        // words written or being written, not yet read
    logic [10:0] write_address;
    logic [10:0] read_address;
    logic        last_read;
    logic        macro_enable;
    logic        macro_write;
    logic        macro_read;
    logic        data_valid;
    logic [1:0]  read_count;
    logic [2:0]  read_reserved;
    logic        can_write;
    logic        can_read;
    logic        write_issue;
    logic        read_issue;

    assign read_reserved = {1'b0, read_count} + {2'b0, data_valid} + {2'b0, macro_read} - {2'b0, word_pop};
    assign can_write = write_source & (issued != DEPTH);
    assign can_read = (issued != 12'd0) & (read_reserved <= 3'd1);

    // Reads and writes alternate while both wait
    assign write_issue = can_write & (~can_read | last_read);
    assign read_issue = can_read & (~can_write | ~last_read);

    assign write_pop = write_issue & write_buffered;
    assign write_push = beat_valid & ~(write_issue & ~write_buffered);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued <= 12'd0;
            write_address <= 11'd0;
            read_address <= 11'd0;
            last_read <= 1'b0;
        end else begin
            issued <= issued + {11'd0, write_issue} - {11'd0, read_issue};
            if (write_issue) begin
                write_address <= write_address + 11'd1;
            end
            if (read_issue) begin
                read_address <= read_address + 11'd1;
            end
            if (write_issue | read_issue) begin
                last_read <= read_issue;
            end
        end
    end

    // MACRO
    logic [10:0] macro_address;
    logic [38:0] macro_write_data;
    logic [38:0] macro_read_data;
    logic        macro_data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            data_valid <= 1'b0;
            level <= 12'd0;
        end else begin
            macro_enable <= write_issue | read_issue;
            macro_write <= write_issue;
            data_valid <= macro_read;
            level <= level + {11'd0, macro_write} - {11'd0, macro_read};
        end
    end

    always_ff @(posedge clk) begin
        macro_address <= write_issue ? write_address : read_address;
    end

    urpf_clock_gate u_write_data_gate (
        .clk       (clk),
        .enable    (write_issue),
        .scan_en   (scan_en),
        .gated_clk (macro_data_clk)
    );

    always_ff @(posedge macro_data_clk) begin
        macro_write_data <= write_word;
    end

    assign macro_read = macro_enable & ~macro_write;

    urpf_sram_2048x39 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (macro_write_data),
        .read_data  (macro_read_data)
    );

    // READ BUFFER
    urpf_update_buffer #(
        .WIDTH (39)
    ) u_read_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (data_valid),
        .push_data (macro_read_data),
        .pop       (word_pop),
        .head      (word),
        .count     (read_count)
    );

    assign word_valid = read_count != 2'd0;

    // READY
    // The beat taken in this cycle is not known until the next edge, so a high
    // upd_ready counts as one more word for the write buffer.
    logic [1:0] write_count_next;

    assign write_count_next = write_count + {1'b0, write_push} - {1'b0, write_pop};

    always_ff @(posedge clk) begin
        if (!rst_input_n || !rst_release_n) begin
            upd_ready <= 1'b0;
        end else begin
            upd_ready <= (write_count_next == 2'd0) | ((write_count_next == 2'd1) & ~upd_ready);
        end
    end

endmodule
