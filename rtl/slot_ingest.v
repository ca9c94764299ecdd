// Slot input, configuration packets, codeword acceptance and history writes
//
// Every beat is registered at the port and handled one cycle later. Configuration beats
// (tuser high) can come back to back and run through a packet parser that hands a good
// packet's fields to the configuration registers. Data beats are counted, totalled and packed eight to a history
// word in the half that is not being decoded. A codeword is accepted at its tlast beat when
// it has exactly 1,536 slots and ends at least 12,288 cycles after the previous accepted one.
module slot_ingest (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axis_tvalid,
    input  wire [7:0]  s_axis_tdata,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    output reg         cfg_write,
    output reg  [7:0]  field_rounds,
    output reg  [7:0]  field_iterations,
    output reg  [12:0] field_background,
    output reg  [3:0]  field_offset,
    output reg  [3:0]  field_kp,
    output reg  [3:0]  field_ki,

    output reg         cw_accept,
    output reg         cw_half,
    output reg  [15:0] total,

    output reg         write_request,
    output reg  [8:0]  write_address,
    output reg  [63:0] write_data,
    input  wire        write_grant,

    input  wire        flags_clear,
    output reg         flag_dropped,
    output reg         flag_overrun,
    output reg         flag_config_error
);

    localparam [7:0]  HEADER = 8'hA5;
    localparam [2:0]  LAST_FIELD = 3'd6;
    localparam [10:0] SLOTS = 11'd1536;
    localparam [10:0] LAST_SLOT = 11'd1535;
    localparam [13:0] MIN_SPACING = 14'd12288;

    // Port registers
    reg       beat_valid;
    reg [7:0] beat_data;
    reg       beat_user;
    reg       beat_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_data <= 8'd0;
            beat_user <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= s_axis_tvalid;
            beat_data <= s_axis_tdata;
            beat_user <= s_axis_tuser;
            beat_last <= s_axis_tlast;
        end
    end

    wire config_beat = beat_valid & beat_user;
    wire slot_beat = beat_valid & ~beat_user;

    // Packet parser
    reg [2:0] packet_beat;
    reg       discarding;

    wire in_packet = (packet_beat != 3'd0);
    wire header_ok = (beat_data == HEADER);
    wire field_beat = config_beat & ~discarding & in_packet;
    wire header_beat = config_beat & ~discarding & ~in_packet;
    wire packet_complete = field_beat & (packet_beat == LAST_FIELD) & beat_last;

    wire bad_header = header_beat & ~header_ok;
    wire header_only = header_beat & header_ok & beat_last;
    wire short_packet = field_beat & (packet_beat != LAST_FIELD) & beat_last;
    wire long_packet = field_beat & (packet_beat == LAST_FIELD) & ~beat_last;
    wire broken_packet = slot_beat & in_packet;
    wire config_error_event = bad_header | header_only | short_packet | long_packet | broken_packet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_beat <= 3'd0;
            discarding <= 1'b0;
        end else begin
            if (slot_beat) begin
                packet_beat <= 3'd0;
                discarding <= 1'b0;
            end else if (config_beat) begin
                if (discarding) begin
                    discarding <= ~beat_last;
                end else if (!in_packet) begin
                    if (header_ok && !beat_last) begin
                        packet_beat <= 3'd1;
                    end
                    discarding <= ~header_ok & ~beat_last;
                end else if (packet_beat == LAST_FIELD || beat_last) begin
                    packet_beat <= 3'd0;
                    discarding <= ~beat_last;
                end else begin
                    packet_beat <= packet_beat + 3'd1;
                end
            end
        end
    end

    // Packet fields
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_rounds <= 8'd0;
            field_iterations <= 8'd0;
            field_background <= 13'd0;
            field_offset <= 4'd0;
            field_kp <= 4'd0;
            field_ki <= 4'd0;
            cfg_write <= 1'b0;
        end else begin
            if (field_beat) begin
                case (packet_beat)
                    3'd1: field_rounds <= beat_data;
                    3'd2: field_iterations <= beat_data;
                    3'd3: field_background[7:0] <= beat_data;
                    3'd4: field_background[12:8] <= beat_data[4:0];
                    3'd5: field_offset <= beat_data[3:0];
                    default: begin
                        field_kp <= beat_data[3:0];
                        field_ki <= beat_data[7:4];
                    end
                endcase
            end
            cfg_write <= packet_complete;
        end
    end

    // Codeword length and running total
    reg [10:0] slot_count;
    reg [15:0] running_total;

    wire [4:0]  slot_photons = {1'b0, beat_data[7:4]} + {1'b0, beat_data[3:0]};
    wire        slot_in_range = (slot_count != SLOTS);
    wire [15:0] total_with_slot = running_total + {11'd0, slot_photons};
    wire        codeword_end = slot_beat & beat_last;
    wire        length_ok = (slot_count == LAST_SLOT);
    wire        interrupted = config_beat & (slot_count != 11'd0);

    // Spacing from the previous accepted codeword, saturating at the minimum
    reg  [13:0] spacing;
    wire        spacing_ok = (spacing == MIN_SPACING);

    wire accept = codeword_end & length_ok & spacing_ok;
    wire dropped_event = (codeword_end & ~length_ok) | interrupted;
    wire overrun_event = codeword_end & length_ok & ~spacing_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 11'd0;
            running_total <= 16'd0;
        end else begin
            if (codeword_end || interrupted) begin
                slot_count <= 11'd0;
                running_total <= 16'd0;
            end else if (slot_beat && slot_in_range) begin
                slot_count <= slot_count + 11'd1;
                running_total <= total_with_slot;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= MIN_SPACING;
        end else begin
            if (accept) begin
                spacing <= 14'd1;
            end else if (!spacing_ok) begin
                spacing <= spacing + 14'd1;
            end
        end
    end

    // Acceptance, one cycle after the decision
    reg accept_pending;
    reg write_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_pending <= 1'b0;
            cw_accept <= 1'b0;
            cw_half <= 1'b0;
            write_half <= 1'b0;
            total <= 16'd0;
        end else begin
            accept_pending <= accept;
            cw_accept <= accept_pending;
            if (accept) begin
                total <= total_with_slot;
            end
            if (accept_pending) begin
                cw_half <= write_half;
                write_half <= ~write_half;
            end
        end
    end

    // History word assembly and write request
    wire word_complete = slot_beat & slot_in_range & (slot_count[2:0] == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request <= 1'b0;
            write_address <= 9'd0;
        end else begin
            if (word_complete) begin
                write_request <= 1'b1;
                write_address <= {write_half, slot_count[10:3]};
            end else if (write_grant) begin
                write_request <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= 64'd0;
        end else begin
            if (slot_beat && slot_in_range) begin
                case (slot_count[2:0])
                    3'd0: write_data[7:0] <= beat_data;
                    3'd1: write_data[15:8] <= beat_data;
                    3'd2: write_data[23:16] <= beat_data;
                    3'd3: write_data[31:24] <= beat_data;
                    3'd4: write_data[39:32] <= beat_data;
                    3'd5: write_data[47:40] <= beat_data;
                    3'd6: write_data[55:48] <= beat_data;
                    default: write_data[63:56] <= beat_data;
                endcase
            end
        end
    end

    // Status flags, held until the next status word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_dropped <= 1'b0;
            flag_overrun <= 1'b0;
            flag_config_error <= 1'b0;
        end else begin
            flag_dropped <= dropped_event | (flag_dropped & ~flags_clear);
            flag_overrun <= overrun_event | (flag_overrun & ~flags_clear);
            flag_config_error <= config_error_event | (flag_config_error & ~flags_clear);
        end
    end

    // The decoder reads nothing while a codeword ends, so its last word is written before its decode starts.
    last_word_written: assert property (@(posedge clk) !rst_n || !cw_accept || !write_request || write_grant)
        else $error("last history word of an accepted codeword still waiting");

endmodule
