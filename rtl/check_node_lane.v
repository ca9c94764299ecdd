// One lane of layered offset min-sum
//
// A layer's five blocks arrive on consecutive push cycles: the lane forms Q = P - R, keeps it, and tracks the two
// smallest magnitudes, the index of the smallest, the sign product and the parity of the values read. On the pop
// cycles it sends the new edge message out, and one cycle later the new posterior goes into the write register.
// In an LLR load the write register takes the input unchanged.
module check_node_lane (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] posterior_in,
    input  wire [5:0] edge_in,
    input  wire [3:0] offset,
    input  wire       load,
    input  wire       push,
    input  wire       pop,
    input  wire       write,
    input  wire [2:0] block,
    output reg  [7:0] posterior_out,
    output reg  [5:0] edge_out,
    output reg        parity,
    output reg        sign_change
);

    reg  [8:0] q_store [0:4];
    reg  [4:0] p_sign_store;
    reg  [7:0] min1;
    reg  [7:0] min2;
    reg  [2:0] min_index;
    reg        sign_product;
    reg  [8:0] q_hold;
    reg        p_sign_hold;

    integer k;

    // Push: Q and the running minimum
    wire       layer_start = (block == 3'd0);
    wire [8:0] q = {posterior_in[7], posterior_in} - {{3{edge_in[5]}}, edge_in};
    wire [7:0] q_negated = 8'd0 - q[7:0];
    wire [7:0] magnitude = q[8] ? q_negated : q[7:0];
    wire [7:0] min1_before = layer_start ? 8'd255 : min1;
    wire [7:0] min2_before = layer_start ? 8'd255 : min2;
    wire       below_min1 = magnitude < min1_before;
    wire       below_min2 = magnitude < min2_before;

    always @(posedge clk) begin
        if (push) begin
            q_store[block] <= q;
            p_sign_store[block] <= posterior_in[7];
            sign_product <= (layer_start ? 1'b0 : sign_product) ^ q[8];
            if (below_min1) begin
                min2 <= min1_before;
                min1 <= magnitude;
                min_index <= block;
            end else begin
                min1 <= min1_before;
                min2 <= below_min2 ? magnitude : min2_before;
                min_index <= layer_start ? 3'd0 : min_index;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
        end else if (push) begin
            parity <= (layer_start ? 1'b0 : parity) ^ posterior_in[7];
        end
    end

    // Pop: new edge message
    reg  [8:0] q_popped;
    reg        p_sign_popped;

    always @(*) begin
        q_popped = q_store[0];
        p_sign_popped = p_sign_store[0];
        for (k = 1; k < 5; k = k + 1) begin
            if (block == k[2:0]) begin
                q_popped = q_store[k];
                p_sign_popped = p_sign_store[k];
            end
        end
    end

    wire [7:0] selected = (block == min_index) ? min2 : min1;
    wire [8:0] reduced = {1'b0, selected} - {5'd0, offset};
    wire [4:0] message_magnitude = reduced[8] ? 5'd0 : (reduced[7:5] != 3'd0) ? 5'd31 : reduced[4:0];
    wire       message_sign = sign_product ^ q_popped[8];
    wire [5:0] message = message_sign ? (6'd0 - {1'b0, message_magnitude}) : {1'b0, message_magnitude};

    always @(posedge clk) begin
        if (pop) begin
            edge_out <= message;
            q_hold <= q_popped;
            p_sign_hold <= p_sign_popped;
        end
    end

    // Write: new posterior, saturated to 8 bits
    wire [9:0] sum = {q_hold[8], q_hold} + {{4{edge_out[5]}}, edge_out};
    wire       above = !sum[9] && (sum[8:0] > 9'd127);
    wire       below = sum[9] && (sum[8:0] < 9'h181);
    wire [7:0] updated = above ? 8'd127 : below ? 8'h81 : sum[7:0];

    always @(posedge clk) begin
        if (write) begin
            posterior_out <= load ? posterior_in : updated;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_change <= 1'b0;
        end else if (push && layer_start) begin
            sign_change <= 1'b0;
        end else if (write && !load && (updated[7] != p_sign_hold)) begin
            sign_change <= 1'b1;
        end
    end

endmodule
