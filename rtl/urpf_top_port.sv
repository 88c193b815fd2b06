// Port retiming registers and reset stage of one lookup partition.
module urpf_top_port (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,              // core reset, stage 2
    input  logic        rst_input_n,        // reset stage 1
    input  logic        rst_release_n,      // reset stage 4

    // BLOCK PORT
    input  logic        req_valid,
    input  logic [63:0] req_data,
    output logic        vrd_valid,
    output logic [23:0] vrd_data,

    // CORE SIDE
    input  logic        cfg_enable,
    input  logic [15:0] cfg_wait_limit,
    input  logic        tbl_valid,
    input  logic [3:0]  tbl_mem,
    input  logic [7:0]  tbl_row,
    input  logic [2:0]  tbl_chunk,
    input  logic [31:0] tbl_data,
    input  logic        tbl_commit,
    input  logic [10:0] tbl_mask,
    output logic        drop_valid,
    output logic [5:0]  drop_iif,
    output logic        err_foreign,
    output logic        err_entry,
    output logic        evt_forced,
    output logic        tbl_done,

    // PARTITION SIDE
    output logic        partition_rst_n,
    output logic        partition_req_valid,
    output logic [63:0] partition_req_data,
    output logic        partition_cfg_enable,
    output logic [15:0] partition_cfg_wait_limit,
    output logic        partition_tbl_valid,
    output logic [3:0]  partition_tbl_mem,
    output logic [7:0]  partition_tbl_row,
    output logic [2:0]  partition_tbl_chunk,
    output logic [31:0] partition_tbl_data,
    output logic        partition_tbl_commit,
    output logic [10:0] partition_tbl_mask,
    input  logic        partition_vrd_valid,
    input  logic [23:0] partition_vrd_data,
    input  logic        partition_drop_valid,
    input  logic [5:0]  partition_drop_iif,
    input  logic        partition_err_foreign,
    input  logic        partition_err_entry,
    input  logic        partition_evt_forced,
    input  logic        partition_tbl_done
);

    // RESET STAGE 3
    urpf_reset_pipe #(
        .STAGES (1)
    ) u_reset (
        .clk         (clk),
        .rst_in_n    (rst_n),
        .rst_out_n   (partition_rst_n)
    );

    // REQUEST AND CONFIGURATION
    // Requests are dropped here until the deepest reset stage has released the
    // partition, so the first request taken is looked up.
    always_ff @(posedge clk) begin
        partition_req_valid <= req_valid & rst_release_n;
        partition_req_data <= req_data;
        partition_cfg_enable <= cfg_enable;
        partition_cfg_wait_limit <= cfg_wait_limit;
    end

    // TABLE BUS COPY
    logic stage_clk;

    always_ff @(posedge clk) begin
        partition_tbl_valid <= tbl_valid;
        partition_tbl_commit <= tbl_commit;
        partition_tbl_mask <= tbl_mask;
    end

    urpf_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (tbl_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        partition_tbl_mem <= tbl_mem;
        partition_tbl_row <= tbl_row;
        partition_tbl_chunk <= tbl_chunk;
        partition_tbl_data <= tbl_data;
    end

    // VERDICT
    // Reset stage 1 clears the valid, so verdicts stop two cycles into a reset
    logic verdict_clk;

    always_ff @(posedge clk) begin
        vrd_valid <= partition_vrd_valid & rst_input_n;
    end

    urpf_clock_gate u_verdict_gate (
        .clk       (clk),
        .enable    (partition_vrd_valid),
        .scan_en   (scan_en),
        .gated_clk (verdict_clk)
    );

    always_ff @(posedge verdict_clk) begin
        vrd_data <= partition_vrd_data;
    end

    // EVENTS
    always_ff @(posedge clk) begin
        drop_valid <= partition_drop_valid;
        drop_iif <= partition_drop_iif;
        err_foreign <= partition_err_foreign;
        err_entry <= partition_err_entry;
        evt_forced <= partition_evt_forced;
        tbl_done <= partition_tbl_done;
    end

endmodule
