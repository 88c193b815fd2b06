// Top of the uRPF block: four lookup partitions, update engine, control and port retiming.
module urpf_top (
    input  logic        clk,
    input  logic        rst_n,

    // REQUESTS AND VERDICTS
    input  logic        req0_valid,
    input  logic [63:0] req0_data,
    output logic        vrd0_valid,
    output logic [23:0] vrd0_data,
    input  logic        req1_valid,
    input  logic [63:0] req1_data,
    output logic        vrd1_valid,
    output logic [23:0] vrd1_data,
    input  logic        req2_valid,
    input  logic [63:0] req2_data,
    output logic        vrd2_valid,
    output logic [23:0] vrd2_data,
    input  logic        req3_valid,
    input  logic [63:0] req3_data,
    output logic        vrd3_valid,
    output logic [23:0] vrd3_data,

    // UPDATE STREAM
    input  logic        upd_valid,
    input  logic [63:0] upd_data,
    output logic        upd_ready,

    // REGISTER RING
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_id,
    input  logic        ring_in_valid,
    input  logic [33:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [33:0] ring_out_data,

    // SCAN
    input  logic        scan_en,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // RESET PIPELINE
    // Stage 2 resets the core logic and the control unit, stage 3 is one flop
    // for each partition, and stage 4 releases the request valids and upd_ready.
    logic rst_input_n;
    logic rst_core_n;
    logic rst_release_n;

    urpf_reset_pipe #(
        .STAGES (1)
    ) u_reset_input (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (rst_input_n)
    );

    urpf_reset_pipe #(
        .STAGES (1)
    ) u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_input_n),
        .rst_out_n (rst_core_n)
    );

    urpf_reset_pipe #(
        .STAGES (2)
    ) u_reset_release (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .rst_out_n (rst_release_n)
    );

    // PORT ARRAYS
    logic        req_valid [4];
    logic [63:0] req_data [4];
    logic        vrd_valid [4];
    logic [23:0] vrd_data [4];

    assign req_valid[0] = req0_valid;
    assign req_data[0] = req0_data;
    assign vrd0_valid = vrd_valid[0];
    assign vrd0_data = vrd_data[0];
    assign req_valid[1] = req1_valid;
    assign req_data[1] = req1_data;
    assign vrd1_valid = vrd_valid[1];
    assign vrd1_data = vrd_data[1];
    assign req_valid[2] = req2_valid;
    assign req_data[2] = req2_data;
    assign vrd2_valid = vrd_valid[2];
    assign vrd2_data = vrd_data[2];
    assign req_valid[3] = req3_valid;
    assign req_data[3] = req3_data;
    assign vrd3_valid = vrd_valid[3];
    assign vrd3_data = vrd_data[3];

    // UPDATE QUEUE
    logic        word_valid;
    logic [38:0] word;
    logic        word_pop;
    logic [11:0] queue_level;

    urpf_update_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .rst_input_n   (rst_input_n),
        .rst_release_n (rst_release_n),
        .scan_en       (scan_en),
        .upd_valid     (upd_valid),
        .upd_data      (upd_data),
        .upd_ready     (upd_ready),
        .word_valid    (word_valid),
        .word          (word),
        .word_pop      (word_pop),
        .level         (queue_level)
    );

    // UPDATE ENGINE
    logic        tbl_valid;
    logic [3:0]  tbl_mem;
    logic [7:0]  tbl_row;
    logic [2:0]  tbl_chunk;
    logic [31:0] tbl_data;
    logic        tbl_commit;
    logic [10:0] tbl_mask;
    logic [3:0]  tbl_done;
    logic        eng_commit;
    logic        eng_discard;
    logic [2:0]  eng_error;

    urpf_update_engine u_engine (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .word_valid  (word_valid),
        .word        (word),
        .word_pop    (word_pop),
        .tbl_valid   (tbl_valid),
        .tbl_mem     (tbl_mem),
        .tbl_row     (tbl_row),
        .tbl_chunk   (tbl_chunk),
        .tbl_data    (tbl_data),
        .tbl_commit  (tbl_commit),
        .tbl_mask    (tbl_mask),
        .tbl_done    (tbl_done),
        .eng_commit  (eng_commit),
        .eng_discard (eng_discard),
        .eng_error   (eng_error)
    );

    // CONTROL
    logic [3:0]  drop_valid;
    logic [23:0] drop_iif;
    logic [3:0]  err_foreign;
    logic [3:0]  err_entry;
    logic [3:0]  evt_forced;
    logic [3:0]  cfg_enable;
    logic [15:0] cfg_wait_limit;

    urpf_control u_control (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .drop_valid     (drop_valid),
        .drop_iif       (drop_iif),
        .err_foreign    (err_foreign),
        .err_entry      (err_entry),
        .evt_forced     (evt_forced),
        .eng_commit     (eng_commit),
        .eng_discard    (eng_discard),
        .eng_error      (eng_error),
        .queue_level    (queue_level),
        .cfg_enable     (cfg_enable),
        .cfg_wait_limit (cfg_wait_limit),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_id        (ring_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // PARTITIONS
    for (genvar port = 0; port < 4; port++) begin : gen_port
        logic        partition_rst_n;
        logic        partition_req_valid;
        logic [63:0] partition_req_data;
        logic        partition_cfg_enable;
        logic [15:0] partition_cfg_wait_limit;
        logic        partition_tbl_valid;
        logic [3:0]  partition_tbl_mem;
        logic [7:0]  partition_tbl_row;
        logic [2:0]  partition_tbl_chunk;
        logic [31:0] partition_tbl_data;
        logic        partition_tbl_commit;
        logic [10:0] partition_tbl_mask;
        logic        partition_vrd_valid;
        logic [23:0] partition_vrd_data;
        logic        partition_drop_valid;
        logic [5:0]  partition_drop_iif;
        logic        partition_err_foreign;
        logic        partition_err_entry;
        logic        partition_evt_forced;
        logic        partition_tbl_done;

        urpf_top_port u_retime (
            .clk                      (clk),
            .scan_en                  (scan_en),
            .rst_n                    (rst_core_n),
            .rst_input_n              (rst_input_n),
            .rst_release_n            (rst_release_n),
            .req_valid                (req_valid[port]),
            .req_data                 (req_data[port]),
            .vrd_valid                (vrd_valid[port]),
            .vrd_data                 (vrd_data[port]),
            .cfg_enable               (cfg_enable[port]),
            .cfg_wait_limit           (cfg_wait_limit),
            .tbl_valid                (tbl_valid),
            .tbl_mem                  (tbl_mem),
            .tbl_row                  (tbl_row),
            .tbl_chunk                (tbl_chunk),
            .tbl_data                 (tbl_data),
            .tbl_commit               (tbl_commit),
            .tbl_mask                 (tbl_mask),
            .drop_valid               (drop_valid[port]),
            .drop_iif                 (drop_iif[6*port+:6]),
            .err_foreign              (err_foreign[port]),
            .err_entry                (err_entry[port]),
            .evt_forced               (evt_forced[port]),
            .tbl_done                 (tbl_done[port]),
            .partition_rst_n          (partition_rst_n),
            .partition_req_valid      (partition_req_valid),
            .partition_req_data       (partition_req_data),
            .partition_cfg_enable     (partition_cfg_enable),
            .partition_cfg_wait_limit (partition_cfg_wait_limit),
            .partition_tbl_valid      (partition_tbl_valid),
            .partition_tbl_mem        (partition_tbl_mem),
            .partition_tbl_row        (partition_tbl_row),
            .partition_tbl_chunk      (partition_tbl_chunk),
            .partition_tbl_data       (partition_tbl_data),
            .partition_tbl_commit     (partition_tbl_commit),
            .partition_tbl_mask       (partition_tbl_mask),
            .partition_vrd_valid      (partition_vrd_valid),
            .partition_vrd_data       (partition_vrd_data),
            .partition_drop_valid     (partition_drop_valid),
            .partition_drop_iif       (partition_drop_iif),
            .partition_err_foreign    (partition_err_foreign),
            .partition_err_entry      (partition_err_entry),
            .partition_evt_forced     (partition_evt_forced),
            .partition_tbl_done       (partition_tbl_done)
        );

        urpf_lookup u_lookup (
            .clk            (clk),
            .rst_n          (partition_rst_n),
            .scan_en        (scan_en),
            .scan_in        (scan_in[4*port+:4]),
            .scan_out       (scan_out[4*port+:4]),
            .port_id        (2'(port)),
            .cfg_enable     (partition_cfg_enable),
            .cfg_wait_limit (partition_cfg_wait_limit),
            .req_valid      (partition_req_valid),
            .req_data       (partition_req_data),
            .vrd_valid      (partition_vrd_valid),
            .vrd_data       (partition_vrd_data),
            .drop_valid     (partition_drop_valid),
            .drop_iif       (partition_drop_iif),
            .err_foreign    (partition_err_foreign),
            .err_entry      (partition_err_entry),
            .evt_forced     (partition_evt_forced),
            .tbl_valid      (partition_tbl_valid),
            .tbl_mem        (partition_tbl_mem),
            .tbl_row        (partition_tbl_row),
            .tbl_chunk      (partition_tbl_chunk),
            .tbl_data       (partition_tbl_data),
            .tbl_commit     (partition_tbl_commit),
            .tbl_mask       (partition_tbl_mask),
            .tbl_done       (partition_tbl_done)
        );
    end

    // TOP SCAN CHAINS
    // Chains 16 to 23 are stitched by the flow after placement
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0] top_scan_in;
    // verilator lint_on UNUSEDSIGNAL

    assign top_scan_in = scan_in[23:16];
    assign scan_out[23:16] = 8'd0;

endmodule
