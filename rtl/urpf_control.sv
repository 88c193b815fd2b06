// Control unit of the top: ring slave, core registers and drop counters.
module urpf_control (
    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  drop_valid,
    input  logic [23:0] drop_iif,
    input  logic [3:0]  err_foreign,
    input  logic [3:0]  err_entry,
    input  logic [3:0]  evt_forced,
    input  logic        eng_commit,
    input  logic        eng_discard,
    input  logic [2:0]  eng_error,
    input  logic [11:0] queue_level,
    output logic [3:0]  cfg_enable,
    output logic [15:0] cfg_wait_limit,
    // RING SIDE
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_id,
    input  logic        ring_in_valid,
    input  logic [33:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [33:0] ring_out_data
);

    logic             ring_reset_n;
    logic             request;
    logic             access_write;
    logic [9:0]       access_address;
    logic [15:0]      access_data;
    logic             acknowledge;
    logic [63:0]      response_data;
    logic             response_error;

    logic [3:0]       counter_request;
    logic [5:0]       counter_row;
    logic [3:0]       counter_done;
    logic [3:0]       counter_error;
    logic [3:0][63:0] counter_value;

    // RING DOMAIN
    urpf_ring_slave u_ring_slave (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_id        (ring_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_reset_n   (ring_reset_n),
        .core_reset_n   (rst_n),
        .request        (request),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .acknowledge    (acknowledge),
        .response_data  (response_data),
        .response_error (response_error)
    );

    // CORE DOMAIN
    urpf_registers u_registers (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_reset_n    (ring_reset_n),
        .request         (request),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error),
        .err_foreign     (err_foreign),
        .err_entry       (err_entry),
        .evt_forced      (evt_forced),
        .eng_commit      (eng_commit),
        .eng_discard     (eng_discard),
        .eng_error       (eng_error),
        .queue_level     (queue_level),
        .cfg_enable      (cfg_enable),
        .cfg_wait_limit  (cfg_wait_limit),
        .counter_request (counter_request),
        .counter_row     (counter_row),
        .counter_done    (counter_done),
        .counter_error   (counter_error),
        .counter_value   (counter_value)
    );

    // DROP COUNTERS
    for (genvar port = 0; port < 4; port++) begin : g_counter
        urpf_drop_counter u_counter (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .drop_valid   (drop_valid[port]),
            .drop_iif     (drop_iif[6*port+5:6*port]),
            .read_request (counter_request[port]),
            .read_row     (counter_row),
            .read_done    (counter_done[port]),
            .read_error   (counter_error[port]),
            .read_count   (counter_value[port])
        );
    end

endmodule
