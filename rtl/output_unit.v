// Decoded words and the status word onto m_axis
module output_unit (
    input  wire        clk,
    input  wire        rst_n,
    output wire        wake,

    input  wire        out_valid,
    input  wire [31:0] out_word,
    input  wire        out_status,

    input  wire        st_decoded,
    input  wire [4:0]  st_iterations,
    input  wire [1:0]  st_rounds,
    input  wire        st_bound,
    input  wire        st_no_pulse,
    input  wire        st_phase_limit,
    input  wire        flag_dropped,
    input  wire        flag_overrun,
    input  wire        flag_config_error,
    output wire        flags_clear,

    output reg  [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast
);

    reg [15:0] sequence_number;

    wire status_word = out_valid & out_status;

    wire [31:0] status = {
        sequence_number,
        2'd0,
        st_phase_limit,
        st_no_pulse,
        flag_config_error,
        flag_overrun,
        flag_dropped,
        st_bound,
        st_rounds,
        st_iterations,
        st_decoded & ~st_no_pulse
    };

    // Flags raised in the cycle of the status word stay for the next one.
    assign flags_clear = status_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 32'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            sequence_number <= 16'd0;
        end else begin
            m_axis_tvalid <= out_valid;
            m_axis_tlast <= status_word;
            if (out_valid) begin
                m_axis_tdata <= out_status ? status : out_word;
            end
            if (status_word) begin
                sequence_number <= sequence_number + 16'd1;
            end
        end
    end

    assign wake = out_valid | m_axis_tvalid;

endmodule
