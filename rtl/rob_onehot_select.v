module rob_onehot_select #(
    parameter WIDTH = 16,
    parameter COUNT = 32
) (
    input  wire [COUNT*WIDTH-1:0] values,
    input  wire [COUNT-1:0]       onehot,
    output wire [WIDTH-1:0]       selected
);

    genvar b;
    genvar i;

    // every output bit is one OR tree over the masked column
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : gen_bit
            wire [COUNT-1:0] column;
            for (i = 0; i < COUNT; i = i + 1) begin : gen_term
                assign column[i] = onehot[i] & values[i*WIDTH + b];
            end
            assign selected[b] = |column;
        end
    endgenerate

endmodule
