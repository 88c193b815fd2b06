// Behavioural model of the 64x64 register file macro with bit-masked writes.
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [0:63];

    // WRITE PORT
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    // The macro leaves a read of the row being written undefined, so the model
    // returns all ones there to make any use of that case visible.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= {64{1'b1}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
