// Vectoring CORDIC: phase and 8-bit magnitude of a 12-bit complex value.
// The vector is first folded into the right half plane (half a turn added to z when x is
// negative), then 14 micro-rotations drive y to zero while z collects the angle. The iterations
// are spread over pipeline stages of ITERATIONS_PER_STAGE each, so that every user can fit a stage
// to its own clock. Every stage loads on every edge and valid travels alongside.
module cordic_vector #(
    parameter int ITERATIONS_PER_STAGE = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               valid_in,
    input  logic signed [11:0] x_in,
    input  logic signed [11:0] y_in,
    output logic               valid_out,
    output logic        [15:0] phase,
    output logic        [7:0]  magnitude
);

    localparam int ITERATIONS = 14;
    localparam int STAGES = (ITERATIONS + ITERATIONS_PER_STAGE - 1) / ITERATIONS_PER_STAGE;
    localparam int LATENCY = STAGES;

    function automatic logic [15:0] arctangent(input int index);
        logic [15:0] table_value;
        case (index)
            0:       table_value = 16'd8192;
            1:       table_value = 16'd4836;
            2:       table_value = 16'd2555;
            3:       table_value = 16'd1297;
            4:       table_value = 16'd651;
            5:       table_value = 16'd326;
            6:       table_value = 16'd163;
            7:       table_value = 16'd81;
            8:       table_value = 16'd41;
            9:       table_value = 16'd20;
            10:      table_value = 16'd10;
            11:      table_value = 16'd5;
            12:      table_value = 16'd3;
            default: table_value = 16'd1;
        endcase
        return table_value;
    endfunction

    // Fold into the right half plane
    logic signed [16:0] x_scaled;
    logic signed [16:0] y_scaled;
    logic signed [16:0] x_folded;
    logic signed [16:0] y_folded;
    logic        [15:0] z_folded;

    assign x_scaled = 17'(x_in) <<< 2;
    assign y_scaled = 17'(y_in) <<< 2;
    assign x_folded = x_scaled[16] ? -x_scaled : x_scaled;
    assign y_folded = x_scaled[16] ? -y_scaled : y_scaled;
    assign z_folded = x_scaled[16] ? 16'd32768 : 16'd0;

    // Micro-rotation stages
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int FIRST = stage * ITERATIONS_PER_STAGE;
        localparam int LAST = (FIRST + ITERATIONS_PER_STAGE < ITERATIONS) ? FIRST + ITERATIONS_PER_STAGE : ITERATIONS;

        logic signed [16:0] x_start;
        logic signed [16:0] y_start;
        logic        [15:0] z_start;
        logic               valid_start;
        logic signed [16:0] x_end;
        logic signed [16:0] y_end;
        logic        [15:0] z_end;
        logic signed [16:0] x_reg;
        logic signed [16:0] y_reg;
        logic        [15:0] z_reg;
        logic               valid_reg;

        if (stage == 0) begin : g_input
            assign x_start = x_folded;
            assign y_start = y_folded;
            assign z_start = z_folded;
            assign valid_start = valid_in;
        end else begin : g_chain
            assign x_start = g_stage[stage - 1].x_reg;
            assign y_start = g_stage[stage - 1].y_reg;
            assign z_start = g_stage[stage - 1].z_reg;
            assign valid_start = g_stage[stage - 1].valid_reg;
        end

        always_comb begin
            logic signed [16:0] x_next;
            logic signed [16:0] y_next;
            logic        [15:0] z_next;
            x_end = x_start;
            y_end = y_start;
            z_end = z_start;
            for (int i = FIRST; i < LAST; i++) begin
                if (!y_end[16]) begin
                    x_next = x_end + (y_end >>> i);
                    y_next = y_end - (x_end >>> i);
                    z_next = z_end + arctangent(i);
                end else begin
                    x_next = x_end - (y_end >>> i);
                    y_next = y_end + (x_end >>> i);
                    z_next = z_end - arctangent(i);
                end
                x_end = x_next;
                y_end = y_next;
                z_end = z_next;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_reg <= 1'b0;
            end else begin
                valid_reg <= valid_start;
            end
        end

        always_ff @(posedge clk) begin
            x_reg <= x_end;
            y_reg <= y_end;
            z_reg <= z_end;
        end
    end

    // The folded vector never leaves the right half plane, so x is never negative here
    logic [9:0] x_scaled_down;

    assign x_scaled_down = g_stage[STAGES - 1].x_reg[16:7];

    assign valid_out = g_stage[STAGES - 1].valid_reg;
    assign phase = g_stage[STAGES - 1].z_reg;
    assign magnitude = (x_scaled_down > 10'd255) ? 8'd255 : x_scaled_down[7:0];

endmodule
