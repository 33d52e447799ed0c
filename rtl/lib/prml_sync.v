// Two-stage synchronizer for a level signal.
module prml_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], d};
        end
    end

    assign q = stage[1];

endmodule
