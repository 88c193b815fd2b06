// Drop counters of one port: low counts in flops, flushed into a 64x64 regfile.
module urpf_drop_counter
    import urpf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        drop_valid,
    input  logic [5:0]  drop_iif,
    input  logic        read_request,  // one-cycle pulse
    input  logic [5:0]  read_row,      // held until read_done
    output logic        read_done,
    output logic        read_error,
    output logic [63:0] read_count
);

    localparam int ROWS = IF_PER_PORT;
    localparam int ROW_BITS = IF_INDEX_WIDTH;

    logic [ROWS-1:0][7:0] low_count;
    logic [ROWS-1:0][7:0] low_next;
    logic [ROW_BITS-1:0]  drop_row;
    logic [ROWS-1:0]      drop_select;
    logic [ROWS-1:0]      pointer_select;
    logic [ROWS-1:0]      request_select;
    logic [ROWS-1:0]      slot_select;
    logic [ROWS-1:0]      clear_select;
    logic [ROWS-1:0]      row_load;
    logic [ROWS-1:0]      row_keep;
    logic [7:0]           drop_low;
    logic [7:0]           slot_low;
    logic [7:0]           low_increment;

    logic [ROW_BITS-1:0]  pointer_q;
    logic                 zeroing_q;
    logic                 zeroing;       // pointer or zero writes still running
    logic                 read_stage_hit;
    logic                 write_stage_hit;
    logic                 ring_slot;
    logic                 flush_slot;
    logic [ROW_BITS-1:0]  slot_row;

    // Stage B: regfile data valid, sum formed
    logic                 sum_flush_q;
    logic                 sum_zero_q;
    logic                 sum_read_q;
    logic [ROW_BITS-1:0]  sum_row_q;
    logic [7:0]           slot_low_q;
    logic [63:0]          sum;
    logic                 low_carry;
    logic [6:0][55:0]     upper_prefix;
    logic [55:0]          upper_carry;

    // Stage C: sum written back
    logic                 write_flush_q;
    logic                 write_zero_q;
    logic                 write_read_q;
    logic [ROW_BITS-1:0]  write_row_q;
    logic [63:0]          sum_q;
    logic                 read_late_q;

    logic [63:0]          regfile_read_data;

    // SLOT SELECTION
    // A flush takes its low count at the slot edge and writes the sum two
    // edges later. A ring read of a row still in that pipeline takes the sum
    // being written from the sum register instead of reading the regfile,
    // which would return a stale row or meet the write of that row, a case
    // the regfile leaves undefined. Such a read leaves the slot to the flusher.
    // The zero writes of the last two rows land two edges after the pointer
    // ends, and a ring read answers error until then rather than meet them.
    assign zeroing = zeroing_q | sum_zero_q | write_zero_q;
    assign drop_row = drop_iif[ROW_BITS-1:0];
    assign write_stage_hit = write_flush_q & (write_row_q == read_row[ROW_BITS-1:0]);
    assign read_stage_hit = sum_flush_q & (sum_row_q == read_row[ROW_BITS-1:0]);
    assign ring_slot = read_request & ~zeroing & ~read_stage_hit & ~write_stage_hit;
    assign flush_slot = ~zeroing_q & ~ring_slot;
    assign slot_row = ring_slot ? read_row[ROW_BITS-1:0] : pointer_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer_q <= '0;
            zeroing_q <= 1'b1;
            sum_flush_q <= 1'b0;
            sum_zero_q <= 1'b0;
            sum_read_q <= 1'b0;
            write_flush_q <= 1'b0;
            write_zero_q <= 1'b0;
            write_read_q <= 1'b0;
            read_late_q <= 1'b0;
        end else begin
            if (!ring_slot) begin
                pointer_q <= pointer_q + 1'b1;
            end
            if (zeroing_q && pointer_q == ROW_BITS'(ROWS - 1)) begin
                zeroing_q <= 1'b0;
            end
            sum_flush_q <= flush_slot;
            sum_zero_q <= zeroing_q;
            sum_read_q <= ring_slot;
            write_flush_q <= sum_flush_q;
            write_zero_q <= sum_zero_q;
            write_read_q <= sum_read_q;
            read_late_q <= read_request & read_stage_hit & ~zeroing;
        end
    end

    always_ff @(posedge clk) begin
        sum_row_q <= slot_row;
        slot_low_q <= slot_low;
        write_row_q <= sum_row_q;
        sum_q <= sum;
    end

    // REGFILE
    // Read data is valid in the cycle after the read edge. The sum is
    // registered before the write, to keep the macro output to macro input
    // path out of one cycle.
    assign {low_carry, sum[7:0]} = {1'b0, regfile_read_data[7:0]} + {1'b0, slot_low_q};

    // Parallel prefix of the upper bits, so the carry of the low byte reaches
    // bit 63 through six gate levels rather than a ripple
    assign upper_prefix[0] = regfile_read_data[63:8];

    for (genvar level = 0; level < 6; level++) begin : g_prefix_level
        for (genvar bit_index = 0; bit_index < 56; bit_index++) begin : g_prefix_bit
            if (((bit_index >> level) & 1) == 1) begin : g_merge
                assign upper_prefix[level+1][bit_index] = upper_prefix[level][bit_index]
                                                        & upper_prefix[level][((bit_index >> level) << level) - 1];
            end else begin : g_pass
                assign upper_prefix[level+1][bit_index] = upper_prefix[level][bit_index];
            end
        end
    end

    assign upper_carry = {upper_prefix[6][54:0], 1'b1} & {56{low_carry}};
    assign sum[63:8] = regfile_read_data[63:8] ^ upper_carry;

    urpf_regfile_64x64 u_regfile (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (flush_slot | ring_slot),
        .read_address  (6'(slot_row)),
        .read_data     (regfile_read_data),
        .write_enable  (write_flush_q | write_zero_q),
        .write_address (6'(write_row_q)),
        .write_data    (write_zero_q ? 64'd0 : sum_q)
    );

    // ROW SELECTS
    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            drop_select[row] = drop_valid & (drop_row == ROW_BITS'(row));
            pointer_select[row] = (pointer_q == ROW_BITS'(row));
            request_select[row] = (read_row[ROW_BITS-1:0] == ROW_BITS'(row));
        end
    end

    assign slot_select = ring_slot ? request_select : pointer_select;
    assign clear_select = {ROWS{flush_slot}} & pointer_select;

    // LOW COUNTS
    always_comb begin
        drop_low = 8'd0;
        slot_low = 8'd0;
        for (int row = 0; row < ROWS; row++) begin
            drop_low = drop_low | ({8{drop_select[row]}} & low_count[row]);
            slot_low = slot_low | ({8{slot_select[row]}} & low_count[row]);
        end
    end

    // A drop on the row whose count the flush takes restarts that count at one
    assign low_increment = |(drop_select & clear_select) ? 8'd1 : drop_low + 8'd1;

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            row_load[row] = rst_n & drop_select[row];
            row_keep[row] = rst_n & ~drop_select[row] & ~clear_select[row];
            low_next[row] = ({8{row_load[row]}} & low_increment) | ({8{row_keep[row]}} & low_count[row]);
        end
    end

    always_ff @(posedge clk) begin
        low_count <= low_next;
    end

    // RING READ RESULT
    assign read_done = write_read_q | read_late_q | (read_request & (zeroing | write_stage_hit));
    assign read_error = read_request & zeroing;
    assign read_count = sum_q;

endmodule
