// Chain of synchronous reset flops that pipelines an active-low reset.
module urpf_reset_pipe #(
    parameter int STAGES = 1
) (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic [STAGES-1:0] stage_n;

    always_ff @(posedge clk) begin
        stage_n[0] <= rst_in_n;
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_n[stage] <= stage_n[stage-1];
        end
    end

    assign rst_out_n = stage_n[STAGES-1];

endmodule
