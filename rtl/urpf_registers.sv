// Core-domain registers and the core side of the ring access handshake.
module urpf_registers (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             ring_reset_n,    // ring domain, synchronized here
    input  logic             request,         // ring domain, synchronized here
    input  logic             access_write,    // ring domain payload, stable while request is high
    input  logic [9:0]       access_address,
    input  logic [15:0]      access_data,
    output logic             acknowledge,
    output logic [63:0]      response_data,
    output logic             response_error,
    input  logic [3:0]       err_foreign,
    input  logic [3:0]       err_entry,
    input  logic [3:0]       evt_forced,
    input  logic             eng_commit,
    input  logic             eng_discard,
    input  logic [2:0]       eng_error,
    input  logic [11:0]      queue_level,
    output logic [3:0]       cfg_enable,
    output logic [15:0]      cfg_wait_limit,
    output logic [3:0]       counter_request,
    output logic [5:0]       counter_row,
    input  logic [3:0]       counter_done,
    input  logic [3:0]       counter_error,
    input  logic [3:0][63:0] counter_value
);

    logic             request_seen;
    logic             ring_ready;
    logic             crossing_reset_n;

    logic             start;
    logic             counter_read;
    logic             register_done;
    logic             finish;
    logic             counter_wait_q;
    logic [1:0]       counter_port_q;
    logic [31:0]      register_value;

    logic [31:0]      commits_q;
    logic [31:0]      discards_q;
    logic [2:0]       error_q;
    logic [3:0][31:0] foreign_q;
    logic [3:0][31:0] entry_q;
    logic [3:0][31:0] forced_q;

    // SYNCHRONIZERS
    urpf_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    urpf_sync u_ring_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ring_reset_n),
        .data_out (ring_ready)
    );

    assign crossing_reset_n = rst_n & ring_ready;

    // HANDSHAKE
    // The ring payload is read only while the synchronized request is high and
    // the acknowledge is low, when the ring side holds it stable
    assign start = request_seen & ring_ready & ~acknowledge & ~counter_wait_q;
    assign counter_read = start & ~access_write & access_address[9];
    assign register_done = start & ~counter_read;
    assign finish = register_done | (counter_wait_q & |counter_done);

    always_ff @(posedge clk) begin
        if (!crossing_reset_n) begin
            acknowledge <= 1'b0;
            counter_wait_q <= 1'b0;
            counter_request <= 4'd0;
        end else begin
            if (finish) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end

            if (counter_read) begin
                counter_wait_q <= 1'b1;
            end else if (|counter_done) begin
                counter_wait_q <= 1'b0;
            end

            counter_request <= {4{counter_read}} & (4'd1 << access_address[8:7]);
        end
    end

    always_ff @(posedge clk) begin
        if (counter_read) begin
            counter_row <= access_address[6:1];
            counter_port_q <= access_address[8:7];
        end
    end

    // RESPONSE PAYLOAD
    // Loaded only as the acknowledge rises and never reset, so the ring side
    // takes a stable value even when a reset clears the acknowledge under it
    always_ff @(posedge clk) begin
        if (finish) begin
            if (counter_wait_q) begin
                response_data <= counter_value[counter_port_q];
                response_error <= counter_error[counter_port_q];
            end else begin
                response_data <= {32'd0, register_value};
                response_error <= 1'b0;
            end
        end
    end

    // REGISTER READ
    always_comb begin
        register_value = 32'd0;
        case (access_address[4:0])
            5'h01: register_value = {28'd0, cfg_enable};
            5'h02: register_value = {16'd0, cfg_wait_limit};
            5'h03: register_value = commits_q;
            5'h04: register_value = discards_q;
            5'h05: register_value = {29'd0, error_q};
            5'h06: register_value = {20'd0, queue_level};
            5'h10, 5'h11, 5'h12, 5'h13: register_value = foreign_q[access_address[1:0]];
            5'h14, 5'h15, 5'h16, 5'h17: register_value = entry_q[access_address[1:0]];
            5'h18, 5'h19, 5'h1A, 5'h1B: register_value = forced_q[access_address[1:0]];
            default: register_value = 32'd0;
        endcase
    end

    // CONFIGURATION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 4'd0;
            cfg_wait_limit <= 16'd1024;
        end else if (register_done && access_write) begin
            if (access_address[4:0] == 5'h01) begin
                cfg_enable <= access_data[3:0];
            end
            if (access_address[4:0] == 5'h02) begin
                cfg_wait_limit <= access_data;
            end
        end
    end

    // EVENT COUNTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commits_q <= 32'd0;
            discards_q <= 32'd0;
            error_q <= 3'd0;
            foreign_q <= '0;
            entry_q <= '0;
            forced_q <= '0;
        end else begin
            commits_q <= commits_q + 32'(eng_commit);
            discards_q <= discards_q + 32'(eng_discard);
            if (eng_discard) begin
                error_q <= eng_error;
            end
            for (int port = 0; port < 4; port++) begin
                foreign_q[port] <= foreign_q[port] + 32'(err_foreign[port]);
                entry_q[port] <= entry_q[port] + 32'(err_entry[port]);
                forced_q[port] <= forced_q[port] + 32'(evt_forced[port]);
            end
        end
    end

endmodule
