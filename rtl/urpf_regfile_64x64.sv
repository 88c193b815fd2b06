// Wrapper of the 64x64 register file macro with one read and one write port.
module urpf_regfile_64x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    // Port strobes are held low during scan shift
    logic read_strobe;
    logic write_strobe;

    assign read_strobe = read_enable & ~scan_en;
    assign write_strobe = write_enable & ~scan_en;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_strobe),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_strobe),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
