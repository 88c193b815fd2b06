// Wrapper of the 256x32 single-port SRAM macro.
module urpf_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // Macro strobes are held low during scan shift
    logic chip_enable;
    logic write_enable;

    assign chip_enable = enable & ~scan_en;
    assign write_enable = write & ~scan_en;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
