// Staging row of one table macro, loaded in 32-bit chunks through clock gates.
module urpf_lookup_staging #(
    parameter int CHUNKS = 2,
    parameter int ROW_WIDTH = 8
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   write,
    input  logic [2:0]             chunk,
    input  logic [ROW_WIDTH-1:0]   row,
    input  logic [31:0]            data,
    output logic [ROW_WIDTH-1:0]   staged_row,
    output logic [32*CHUNKS-1:0]   staged_data
);

    // ROW NUMBER
    always_ff @(posedge clk) begin
        if (write) begin
            staged_row <= row;
        end
    end

    // CHUNKS
    for (genvar index = 0; index < CHUNKS; index++) begin : g_chunk
        logic        chunk_write;
        logic        chunk_clk;
        logic [31:0] chunk_data;

        assign chunk_write = write & (chunk == 3'(index));

        urpf_clock_gate u_gate (
            .clk       (clk),
            .enable    (chunk_write),
            .scan_en   (scan_en),
            .gated_clk (chunk_clk)
        );

        always_ff @(posedge chunk_clk) begin
            chunk_data <= data;
        end

        assign staged_data[32*index +: 32] = chunk_data;
    end

endmodule
