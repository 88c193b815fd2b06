// Register ring slave that answers requests in place and splits core accesses.
module urpf_ring_slave
    import urpf_pkg::*;
(
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_id,
    input  logic        ring_in_valid,
    input  logic [33:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [33:0] ring_out_data,
    output logic        ring_reset_n,    // pipelined ring reset
    input  logic        core_reset_n,    // core domain, synchronized here
    output logic        request,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [15:0] access_data,
    input  logic        acknowledge,     // core domain, synchronized here
    input  logic [63:0] response_data,
    input  logic        response_error
);

    localparam logic [1:0] KIND_COMMAND = 2'd1;
    localparam logic [1:0] KIND_DATA = 2'd2;

    localparam logic [1:0] STATUS_GOOD = 2'd0;
    localparam logic [1:0] STATUS_PENDING = 2'd1;
    localparam logic [1:0] STATUS_BUSY = 2'd2;
    localparam logic [1:0] STATUS_ERROR = 2'd3;

    logic        ring_reset_stage1;
    logic        ring_reset_stage2;
    logic [7:0]  ring_id_q;
    logic        core_ready;
    logic        acknowledge_seen;
    logic        flags_reset_n;

    logic        flit_valid;
    logic        command_flit;
    logic        data_flit;
    logic        addressed;
    logic        command_write;
    logic [15:0] address;

    logic        small_address;
    logic        drop_address;
    logic        drop_owned;
    logic        known_address;
    logic        writable_address;
    logic        drop_high_address;
    logic        same_address;

    logic        accept_read;
    logic        accept_write;
    logic        collect;
    logic [1:0]  status;

    logic        in_flight_q;
    logic        write_wait_q;
    logic        request_q;
    logic        result_valid_q;
    logic        result_error_q;
    logic [63:0] result_data_q;
    logic [31:0] drop_high_q;
    logic        arrival;

    logic        reply_read_q;
    logic        reply_result_q;
    logic        reply_high_q;
    logic [31:0] reply_value;
    logic [33:0] flit_out;

    // RESET PIPELINE
    always_ff @(posedge ring_clk) begin
        ring_reset_stage1 <= ring_rst_n;
        ring_reset_stage2 <= ring_reset_stage1;
    end

    assign ring_reset_n = ring_reset_stage2;

    // Strap, static while the ring is out of reset
    always_ff @(posedge ring_clk) begin
        ring_id_q <= ring_id;
    end

    // SYNCHRONIZERS
    // Not cleared by the ring reset, so that an access in the first ring cycle
    // after a ring reset already sees the true core state
    urpf_sync u_core_reset_sync (
        .clk      (ring_clk),
        .rst_n    (1'b1),
        .data_in  (core_reset_n),
        .data_out (core_ready)
    );

    urpf_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    assign flags_reset_n = ring_reset_n & core_ready;

    // FLIT DECODE
    // The raw reset also gates the flit so that flits arriving in the first
    // cycles of a ring reset are dropped before the pipelined reset reaches us
    assign flit_valid = ring_in_valid & ring_rst_n & ring_reset_n;
    assign command_flit = flit_valid & (ring_in_data[33:32] == KIND_COMMAND);
    assign data_flit = flit_valid & (ring_in_data[33:32] == KIND_DATA);
    assign addressed = command_flit & ~ring_in_data[23] & (ring_in_data[31:24] == ring_id_q);
    assign command_write = ring_in_data[22];
    assign address = ring_in_data[15:0];

    // ADDRESS DECODE
    assign small_address = (address[15:5] == 11'd0);
    assign drop_address = (address[15:9] == 7'd1);
    assign drop_owned = (32'(address[6:1]) < IF_PER_PORT);
    assign drop_high_address = drop_address & address[0];
    assign writable_address = small_address & ((address[4:0] == 5'h01) | (address[4:0] == 5'h02));
    assign same_address = (address[9:0] == access_address);

    always_comb begin
        known_address = drop_address & drop_owned;
        if (small_address) begin
            known_address = (address[4:0] >= 5'h01 && address[4:0] <= 5'h06)
                          | (address[4:0] >= 5'h10 && address[4:0] <= 5'h1B);
        end
    end

    // STATUS
    // Unknown addresses and read-only writes fail before the reset check, and
    // DROP_HI is answered from the ring side even while the core is in reset
    always_comb begin
        status = STATUS_PENDING;
        accept_read = 1'b0;
        accept_write = 1'b0;
        collect = 1'b0;
        if (!known_address || (command_write && !writable_address)) begin
            status = STATUS_ERROR;
        end else if (drop_high_address) begin
            status = STATUS_GOOD;
        end else if (!core_ready) begin
            status = STATUS_ERROR;
        end else if (command_write) begin
            status = in_flight_q ? STATUS_BUSY : STATUS_GOOD;
            accept_write = !in_flight_q;
        end else if (in_flight_q) begin
            status = (same_address && !access_write) ? STATUS_PENDING : STATUS_BUSY;
        end else if (result_valid_q && same_address) begin
            status = result_error_q ? STATUS_ERROR : STATUS_GOOD;
            collect = 1'b1;
        end else begin
            accept_read = 1'b1;
        end
    end

    // ACCESS STATE
    // The payload is loaded when an access is accepted, at least one ring cycle
    // before the request rises, and stays until the handshake is idle again.
    // It is never reset, so a reset cannot change it under the other side.
    assign arrival = request_q & acknowledge_seen;

    always_ff @(posedge ring_clk) begin
        if (!flags_reset_n) begin
            in_flight_q <= 1'b0;
            write_wait_q <= 1'b0;
            request_q <= 1'b0;
            result_valid_q <= 1'b0;
        end else begin
            write_wait_q <= addressed & accept_write;

            if (addressed && (accept_read || accept_write)) begin
                in_flight_q <= 1'b1;
            end else if (arrival || (write_wait_q && !data_flit)) begin
                in_flight_q <= 1'b0;
            end

            // Four-phase handshake, a new request waits for the old acknowledge to fall
            if (arrival) begin
                request_q <= 1'b0;
            end else if (in_flight_q && !write_wait_q && !acknowledge_seen) begin
                request_q <= 1'b1;
            end

            if (arrival && !access_write) begin
                result_valid_q <= 1'b1;
            end else if (addressed && (accept_read || accept_write || collect)) begin
                result_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (addressed && (accept_read || accept_write)) begin
            access_write <= command_write;
            access_address <= address[9:0];
        end
        if (write_wait_q && data_flit) begin
            access_data <= ring_in_data[15:0];
        end
        if (arrival && !access_write) begin
            result_error_q <= response_error;
            result_data_q <= response_data;
        end
    end

    assign request = request_q;

    // DROP_HI CAPTURE
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            drop_high_q <= 32'd0;
        end else if (addressed && collect && address[9] && !result_error_q) begin
            drop_high_q <= result_data_q[63:32];
        end
    end

    // RESPONSE
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            reply_read_q <= 1'b0;
            reply_result_q <= 1'b0;
            reply_high_q <= 1'b0;
        end else begin
            reply_read_q <= addressed & ~command_write;
            reply_result_q <= addressed & collect & ~result_error_q;
            reply_high_q <= addressed & drop_high_address & ~command_write & known_address;
        end
    end

    // Read data that is not good leaves as zero
    always_comb begin
        reply_value = 32'd0;
        if (reply_result_q) begin
            reply_value = result_data_q[31:0];
        end else if (reply_high_q) begin
            reply_value = drop_high_q;
        end
    end

    always_comb begin
        flit_out = ring_in_data;
        if (addressed) begin
            flit_out[23] = 1'b1;
            flit_out[21:20] = status;
        end
        if (data_flit && reply_read_q) begin
            flit_out[31:0] = reply_value;
        end
    end

    // FLIT REGISTER
    // This is the only register between ring_in and ring_out, so every flit
    // leaves exactly one ring cycle after it arrives. The response is formed
    // in front of it within the input budget, and the outputs leave straight
    // from it.
    always_ff @(posedge ring_clk) begin
        ring_out_valid <= flit_valid;
        ring_out_data <= flit_out;
    end

endmodule
