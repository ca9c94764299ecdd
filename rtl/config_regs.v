// Configuration registers, clamped on write and copied when a codeword's decode starts
module config_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_write,
    input  wire [7:0]  field_rounds,
    input  wire [7:0]  field_iterations,
    input  wire [12:0] field_background,
    input  wire [3:0]  field_offset,
    input  wire [3:0]  field_kp,
    input  wire [3:0]  field_ki,

    input  wire        cfg_capture,
    output reg  [1:0]  cfg_rounds,
    output reg  [4:0]  cfg_iterations,
    output reg  [12:0] cfg_background,
    output reg  [3:0]  cfg_offset,
    output reg  [3:0]  cfg_kp,
    output reg  [3:0]  cfg_ki
);

    localparam [1:0]  DEFAULT_ROUNDS = 2'd3;
    localparam [4:0]  DEFAULT_ITERATIONS = 5'd18;
    localparam [12:0] DEFAULT_BACKGROUND = 13'd64;
    localparam [3:0]  DEFAULT_OFFSET = 4'd2;
    localparam [3:0]  DEFAULT_KP = 4'd4;
    localparam [3:0]  DEFAULT_KI = 4'd6;

    // Clamps
    reg [1:0] rounds_clamped;
    reg [4:0] iterations_clamped;

    always @(*) begin
        if (field_rounds == 8'd0) begin
            rounds_clamped = 2'd1;
        end else if (field_rounds > 8'd3) begin
            rounds_clamped = 2'd3;
        end else begin
            rounds_clamped = field_rounds[1:0];
        end
    end

    always @(*) begin
        if (field_iterations == 8'd0) begin
            iterations_clamped = 5'd1;
        end else if (field_iterations > 8'd18) begin
            iterations_clamped = 5'd18;
        end else begin
            iterations_clamped = field_iterations[4:0];
        end
    end

    wire [12:0] background_clamped = (field_background == 13'd0) ? 13'd1 : field_background;

    // Registers in force
    reg [1:0]  rounds_live;
    reg [4:0]  iterations_live;
    reg [12:0] background_live;
    reg [3:0]  offset_live;
    reg [3:0]  kp_live;
    reg [3:0]  ki_live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounds_live <= DEFAULT_ROUNDS;
            iterations_live <= DEFAULT_ITERATIONS;
            background_live <= DEFAULT_BACKGROUND;
            offset_live <= DEFAULT_OFFSET;
            kp_live <= DEFAULT_KP;
            ki_live <= DEFAULT_KI;
        end else if (cfg_write) begin
            rounds_live <= rounds_clamped;
            iterations_live <= iterations_clamped;
            background_live <= background_clamped;
            offset_live <= field_offset;
            kp_live <= field_kp;
            ki_live <= field_ki;
        end
    end

    // Copy for the codeword in decode
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rounds <= DEFAULT_ROUNDS;
            cfg_iterations <= DEFAULT_ITERATIONS;
            cfg_background <= DEFAULT_BACKGROUND;
            cfg_offset <= DEFAULT_OFFSET;
            cfg_kp <= DEFAULT_KP;
            cfg_ki <= DEFAULT_KI;
        end else if (cfg_capture) begin
            cfg_rounds <= rounds_live;
            cfg_iterations <= iterations_live;
            cfg_background <= background_live;
            cfg_offset <= offset_live;
            cfg_kp <= kp_live;
            cfg_ki <= ki_live;
        end
    end

endmodule
