// Two-word FIFO between the update queue macro and its neighbours.
module urpf_update_buffer #(
    parameter int WIDTH = 39
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic [1:0]       count
);

    logic             write_slot;
    logic             read_slot;
    logic             entry0_clk;
    logic             entry1_clk;
    logic [WIDTH-1:0] entry0;
    logic [WIDTH-1:0] entry1;

    // POINTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push) begin
                write_slot <= ~write_slot;
            end
            if (pop) begin
                read_slot <= ~read_slot;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // ENTRIES
    urpf_clock_gate u_entry0_gate (
        .clk       (clk),
        .enable    (push & ~write_slot),
        .scan_en   (scan_en),
        .gated_clk (entry0_clk)
    );

    urpf_clock_gate u_entry1_gate (
        .clk       (clk),
        .enable    (push & write_slot),
        .scan_en   (scan_en),
        .gated_clk (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
        entry0 <= push_data;
    end

    always_ff @(posedge entry1_clk) begin
        entry1 <= push_data;
    end

    assign head = read_slot ? entry1 : entry0;

endmodule
