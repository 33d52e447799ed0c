// Sample-domain reset synchronizer and its equal-depth distribution stages.
module prml_reset_tree (
    input  wire       clk,
    input  wire       rst_sample_n,
    input  wire       test_mode,
    output wire       rst_top_n,
    output wire [3:0] rst_part_n
);

    wire       raw_n;
    wire       synced;
    wire       synced_n;
    reg        top_stage;
    reg  [3:0] part_stage;

    // Resets stay inactive in test mode, so scan shifting never clears a flop.
    assign raw_n = rst_sample_n | test_mode;

    prml_sync u_sync (
        .clk   (clk),
        .rst_n (raw_n),
        .d     (1'b1),
        .q     (synced)
    );

    assign synced_n = synced | test_mode;

    // DISTRIBUTION
    // One stage for the top's own logic and one beside each partition, all
    // released on the same edge.
    always @(posedge clk or negedge synced_n) begin
        if (!synced_n) begin
            top_stage <= 1'b0;
            part_stage <= 4'b0000;
        end else begin
            top_stage <= 1'b1;
            part_stage <= 4'b1111;
        end
    end

    assign rst_top_n = top_stage | test_mode;
    assign rst_part_n = part_stage | {4{test_mode}};

endmodule
