// Lane pilot fetch

module lane_pilot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        slot_parity,
    input  logic [3:0]  first_tag,
    input  logic [6:0]  pilot_count,
    input  logic        consume,
    output logic        pilot_ready,
    output logic [15:0] theta,
    output logic        pilot_request,
    output logic        pilot_macro,
    output logic [8:0]  pilot_addr,
    input  logic        pilot_grant,
    input  logic        pilot_valid,
    input  logic [31:0] pilot_data
);

    logic [6:0] pilot_index;
    logic [6:0] count;
    logic [3:0] tag;
    logic       waiting;

    assign pilot_request = !pilot_ready && !waiting && (pilot_index < count);
    assign pilot_addr = {tag, 5'd0} + {2'b00, pilot_index};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_index <= '0;
            count <= '0;
            tag <= '0;
            pilot_macro <= 1'b0;
            waiting <= 1'b0;
            pilot_ready <= 1'b0;
            theta <= '0;
        end else if (start) begin
            pilot_index <= '0;
            count <= pilot_count;
            tag <= first_tag;
            pilot_macro <= slot_parity;
            waiting <= 1'b0;
            pilot_ready <= 1'b0;
        end else begin
            if (pilot_request && pilot_grant) begin
                waiting <= 1'b1;
            end
            if (pilot_valid) begin
                waiting <= 1'b0;
                pilot_ready <= 1'b1;
                theta <= pilot_data[31:16];
            end
            if (consume) begin
                pilot_ready <= 1'b0;
                pilot_index <= pilot_index + 7'd1;
            end
        end
    end

endmodule
