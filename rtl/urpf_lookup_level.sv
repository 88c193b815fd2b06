// One trie level of two 256x64 banks with its staging overlay and drain writes.
module urpf_lookup_level (
    input  logic        clk,
    input  logic        scan_en,

    // ADDRESS STAGE
    input  logic [1:0]  read,          // bank B, bank A read by the lookup
    input  logic [10:0] index,
    input  logic [1:0]  overlay,       // bank B, bank A
    input  logic [7:0]  staged_row_a,
    input  logic [7:0]  staged_row_b,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] staged_data_a, // entry bits 13 to 11 are unused by every type
    input  logic [63:0] staged_data_b,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]  drain,         // bank B, bank A written in this cycle

    // DATA STAGE
    output logic [1:0]  entry_type,
    output logic [10:0] entry_base
);

    logic [7:0]  row;
    logic [1:0]  row_match;
    logic [1:0]  chip_enable;
    logic [7:0]  address_a;
    logic [7:0]  address_b;
    logic [63:0] staged_bank;
    logic        hit;
    logic        bank_select;
    logic [1:0]  slot_select;
    logic [12:0] overlay_entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data_a;          // entry bits 13 to 11 are unused by every type
    logic [63:0] read_data_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] bank_data;
    logic [1:0]  macro_type;
    logic [10:0] macro_base;

    // DRAIN AND OVERLAY HIT
    assign row = index[10:3];
    assign row_match[0] = (row == staged_row_a);
    assign row_match[1] = (row == staged_row_b);

    // A staged bank is written when the lookup leaves it idle or reads the staged row
    assign drain = overlay & (~read | row_match);

    assign chip_enable = read | drain;
    assign address_a = read[0] ? row : staged_row_a;
    assign address_b = read[1] ? row : staged_row_b;
    assign staged_bank = index[2] ? staged_data_b : staged_data_a;

    always_ff @(posedge clk) begin
        hit <= |(read & overlay & row_match);
        bank_select <= index[2];
        slot_select <= index[1:0];
        overlay_entry[12:11] <= staged_bank[16*index[1:0] + 14 +: 2];
        overlay_entry[10:0] <= staged_bank[16*index[1:0] +: 11];
    end

    // BANKS
    urpf_sram_256x64 u_bank_a (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (chip_enable[0]),
        .write      (drain[0]),
        .address    (address_a),
        .write_data (staged_data_a),
        .read_data  (read_data_a)
    );

    urpf_sram_256x64 u_bank_b (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (chip_enable[1]),
        .write      (drain[1]),
        .address    (address_b),
        .write_data (staged_data_b),
        .read_data  (read_data_b)
    );

    // ENTRY SELECT
    assign bank_data = bank_select ? read_data_b : read_data_a;
    assign macro_type = bank_data[16*slot_select + 14 +: 2];
    assign macro_base = bank_data[16*slot_select +: 11];
    assign entry_type = hit ? overlay_entry[12:11] : macro_type;
    assign entry_base = hit ? overlay_entry[10:0] : macro_base;

endmodule
