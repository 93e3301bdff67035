// Carry-save adder tree reducing operands to a smaller set with the same sum.
module brc_lane_csa_tree #(
    parameter WIDTH = 33,
    parameter COUNT = 9,
    parameter OUTPUTS = 2
) (
    input  wire [WIDTH*COUNT-1:0]   operand,
    output wire [WIDTH*OUTPUTS-1:0] result
);

    // LEVEL SIZES
    // Each level compresses only as many triples as it needs to reach OUTPUTS.
    function integer groups_of;
        input integer count;
        begin
            if (count <= OUTPUTS)
                groups_of = 0;
            else if (count / 3 < count - OUTPUTS)
                groups_of = count / 3;
            else
                groups_of = count - OUTPUTS;
        end
    endfunction

    function integer count_at;
        input integer level;
        integer step;
        begin
            count_at = COUNT;
            for (step = 0; step < level; step = step + 1)
                count_at = count_at - groups_of(count_at);
        end
    endfunction

    function integer level_count;
        input integer limit;
        integer step;
        begin
            level_count = 0;
            for (step = 0; step < limit; step = step + 1)
                if (count_at(step) > OUTPUTS)
                    level_count = step + 1;
        end
    endfunction

    localparam LEVELS = level_count(COUNT);

    // LEVELS
    // Every operand is a wire of its own, which keeps event-driven simulation fast.
    genvar level;
    genvar index;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam IN = count_at(level);
            localparam GROUPS = (level < LEVELS) ? groups_of(IN) : 0;
            localparam PREVIOUS_IN = (level > 0) ? count_at(level - 1) : 0;
            localparam PREVIOUS_GROUPS = (level > 0) ? groups_of(PREVIOUS_IN) : 0;

            for (index = 0; index < IN; index = index + 1) begin : g_operand
                wire [WIDTH-1:0] value;

                if (level == 0) begin : g_input
                    assign value = operand[WIDTH*index +: WIDTH];
                end else if (index < 2 * PREVIOUS_GROUPS && index % 2 == 0) begin : g_sum
                    assign value = g_level[level-1].g_group[index/2].sum;
                end else if (index < 2 * PREVIOUS_GROUPS) begin : g_carry
                    assign value = g_level[level-1].g_group[index/2].carry;
                end else begin : g_pass
                    assign value = g_level[level-1].g_operand[index - 2*PREVIOUS_GROUPS + 3*PREVIOUS_GROUPS].value;
                end
            end

            for (index = 0; index < GROUPS; index = index + 1) begin : g_group
                wire [WIDTH-1:0] a = g_operand[3*index].value;
                wire [WIDTH-1:0] b = g_operand[3*index+1].value;
                wire [WIDTH-1:0] c = g_operand[3*index+2].value;
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                wire [WIDTH-1:0] sum = a ^ b ^ c;
                wire [WIDTH-1:0] carry = {majority, 1'b0};
            end
        end
    endgenerate

    // RESULT
    localparam LAST = count_at(LEVELS);

    generate
        for (index = 0; index < OUTPUTS; index = index + 1) begin : g_result
            if (index < LAST) begin : g_value
                assign result[WIDTH*index +: WIDTH] = g_level[LEVELS].g_operand[index].value;
            end else begin : g_zero
                assign result[WIDTH*index +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

endmodule
