// ECMP and feasible mask tables with their overlay and the interface bit select.
module urpf_lookup_mask (
    input  logic         clk,
    input  logic         scan_en,

    // ADDRESS STAGE
    input  logic [1:0]   read,             // feasible, ECMP read by the lookup
    input  logic [5:0]   set,
    input  logic [7:0]   iif,
    input  logic [1:0]   overlay,          // feasible, ECMP
    input  logic [5:0]   staged_row_ecmp,
    input  logic [5:0]   staged_row_feasible,
    input  logic [255:0] staged_data_ecmp,
    input  logic [255:0] staged_data_feasible,
    output logic [1:0]   drain,            // feasible, ECMP written in this cycle

    // DATA STAGE
    output logic         mask_bit
);

    logic [1:0]   row_match;
    logic [1:0]   chip_enable;
    logic [5:0]   address_ecmp;
    logic [5:0]   address_feasible;
    logic [255:0] staged_select;
    logic [15:0]  high_decode;
    logic [15:0]  low_decode;
    logic         hit;
    logic         overlay_bit;
    logic [15:0]  select_high;
    logic [15:0]  select_ecmp;
    logic [15:0]  select_feasible;
    logic [255:0] read_data_ecmp;
    logic [255:0] read_data_feasible;
    logic [15:0]  group_bit;
    logic         macro_bit;

    // DRAIN AND OVERLAY HIT
    assign row_match[0] = (set == staged_row_ecmp);
    assign row_match[1] = (set == staged_row_feasible);

    // A staged mask row is written when the lookup leaves its table idle or reads that row
    assign drain = overlay & (~read | row_match);

    assign chip_enable = read | drain;
    assign address_ecmp = read[0] ? set : staged_row_ecmp;
    assign address_feasible = read[1] ? set : staged_row_feasible;

    // The staged bit is chosen a cycle early so that a hit costs one 2:1 mux after the macro
    assign staged_select = read[1] ? staged_data_feasible : staged_data_ecmp;

    // INTERFACE DECODE
    always_comb begin
        high_decode = '0;
        low_decode = '0;
        high_decode[iif[7:4]] = 1'b1;
        low_decode[iif[3:0]] = 1'b1;
    end

    always_ff @(posedge clk) begin
        hit <= |(read & overlay & row_match);
        overlay_bit <= staged_select[iif];
        select_high <= high_decode;
        select_ecmp <= read[0] ? low_decode : '0;
        select_feasible <= read[1] ? low_decode : '0;
    end

    // TABLES
    urpf_sram_64x256 u_ecmp (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (chip_enable[0]),
        .write      (drain[0]),
        .address    (address_ecmp),
        .write_data (staged_data_ecmp),
        .read_data  (read_data_ecmp)
    );

    urpf_sram_64x256 u_feasible (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (chip_enable[1]),
        .write      (drain[1]),
        .address    (address_feasible),
        .write_data (staged_data_feasible),
        .read_data  (read_data_feasible)
    );

    // BIT SELECT
    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_bit[group] = select_high[group] & |((read_data_ecmp[16*group +: 16] & select_ecmp) | (read_data_feasible[16*group +: 16] & select_feasible));
        end
    end

    assign macro_bit = |group_bit;
    assign mask_bit = hit ? overlay_bit : macro_bit;

endmodule
