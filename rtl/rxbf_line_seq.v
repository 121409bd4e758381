// ============================================================================
// rxbf_line_seq.v : line control, step schedule and output timing
// ============================================================================

module rxbf_line_seq #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             core_srst_n,
    input  wire             scan_en,

    // Pin and pin registers
    input  wire             line_start,
    input  wire             line_start_q,
    input  wire             smp_valid_q,

    // Control and shadow registers
    input  wire             ctl_enable,
    input  wire [12:0]      par_length,
    input  wire [7:0]       par_latency,
    input  wire [4:0]       par_offset,
    input  wire [4:0]       par_shift,

    output wire             line_start_now,
    output reg              line_active,

    // Capture
    output wire             sample_take,
    output wire [1:0]       sample_slot,
    output wire [5:0]       sample_word,

    // Table unit
    output reg              line_begin,
    output reg  [4:0]       line_offset,
    output reg              step_valid,
    output reg              step_first,
    output reg              step_hold,
    output wire [2:0]       step_phase,
    output wire [2:0]       step_phase_next,
    output reg  [12:0]      step_depth,

    // Lanes, aligned with the table answer
    output reg              lane_step_valid,
    output reg              lane_step_prime,
    output reg              lane_step_first,
    output wire [2:0]       lane_step_phase,
    output reg  [13:0]      lane_step_base,

    // Output schedule
    output wire             sum_token,
    output wire             total_token,
    output wire             out_token,
    output reg  [12:0]      out_depth,
    output reg  [4:0]       out_shift,

    // Counter events
    input  wire [LANES-1:0] lane_stale_read,
    input  wire [LANES-1:0] lane_position_error,
    output reg              cnt_line_inc,
    output reg              cnt_abort_inc,
    output reg              cnt_valid_err_inc,
    output reg  [3:0]       cnt_stale_read_inc,
    output reg  [3:0]       cnt_pos_err_inc
);

    localparam C       = 32 / LANES;
    localparam PHASE_W = (LANES == 8) ? 2 : 3;
    localparam CHAIN   = C + 13;

    localparam [13:0] DEPTH_STEP = (LANES == 8) ? 14'd1 : 14'd2;

    localparam [PHASE_W-1:0] LAST_PHASE = {PHASE_W{1'b1}};

    // Cycles from the line start to the priming step, less 4L
    localparam [9:0] LEAD = (LANES == 8) ? 10'd9 : 10'd17;

    // Position base of the priming step, one word before the first read word
    localparam [13:0] PRIME_BASE = 14'h3FFC;

    // ------------------------------------------------------------------------
    // Line start
    // ------------------------------------------------------------------------

    reg enable_q;
    reg start_enable;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            enable_q     <= 1'b0;
            start_enable <= 1'b0;
        end else begin
            enable_q     <= ctl_enable;
            start_enable <= enable_q;
        end
    end

    assign line_start_now = line_start_q & start_enable;

    // The output register loads at the same edge that samples line_start, so
    // the pin itself stops the old line's next output.
    wire line_start_pin = line_start & enable_q;

    reg [12:0] line_length;
    wire       parameter_clk;

    rxbf_clock_gate u_parameter_gate (
        .clk         (clk),
        .enable      (line_start_now),
        .test_enable (scan_en),
        .gated_clk   (parameter_clk)
    );

    always @(posedge parameter_clk) begin
        line_length <= par_length;
        line_offset <= par_offset;
        out_shift   <= par_shift;
    end

    always @(posedge clk) begin
        if (!core_srst_n) begin
            line_begin <= 1'b0;
        end else begin
            line_begin <= line_start_now;
        end
    end

    // ------------------------------------------------------------------------
    // Step sequencer
    // ------------------------------------------------------------------------

    reg               seq_wait;
    reg [9:0]         wait_count;
    reg [PHASE_W-1:0] phase;

    wire [13:0] step_next_depth = {1'b0, step_depth} + DEPTH_STEP;
    wire        step_last       = (step_next_depth >= {1'b0, line_length});
    wire        period_end      = (phase == LAST_PHASE);
    wire        wait_done       = seq_wait & (wait_count == 10'd0);

    // The phase of the next cycle also goes to the delay generator, which
    // selects the next step's segment end a cycle ahead.
    wire phase_clear   = !core_srst_n | (wait_done & ~line_start_now);
    wire phase_advance = step_valid & ~line_start_now;

    wire [PHASE_W-1:0] phase_next = phase_clear   ? {PHASE_W{1'b0}} :
                                    phase_advance ? phase + 1'b1 :
                                    phase;

    // Latency count
    wire wait_clk;

    rxbf_clock_gate u_wait_gate (
        .clk         (clk),
        .enable      (line_start_now | seq_wait),
        .test_enable (scan_en),
        .gated_clk   (wait_clk)
    );

    always @(posedge wait_clk) begin
        if (line_start_now) begin
            wait_count <= {par_latency, 2'b00} - LEAD;
        end else begin
            wait_count <= wait_count - 10'd1;
        end
    end

    always @(posedge clk) begin
        if (!core_srst_n) begin
            seq_wait   <= 1'b0;
            step_valid <= 1'b0;
            step_first <= 1'b0;
            step_hold  <= 1'b0;
            step_depth <= 13'd0;
        end else if (line_start_now) begin
            seq_wait   <= (par_length != 13'd0);
            step_valid <= 1'b0;
        end else if (wait_done) begin
            seq_wait   <= 1'b0;
            step_valid <= 1'b1;
            step_first <= 1'b1;
            step_hold  <= 1'b1;
            step_depth <= 13'd0;
        end else if (step_valid) begin
            if (period_end) begin
                if (step_hold) begin
                    step_hold <= 1'b0;
                end else if (step_last) begin
                    step_valid <= 1'b0;
                end else begin
                    step_first <= 1'b0;
                    step_depth <= step_next_depth[12:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        phase <= phase_next;
    end

    assign step_phase      = {{(3 - PHASE_W){1'b0}}, phase};
    assign step_phase_next = {{(3 - PHASE_W){1'b0}}, phase_next};

    // Lane copy of the step
    reg [PHASE_W-1:0] lane_phase;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            lane_step_valid <= 1'b0;
        end else begin
            lane_step_valid <= step_valid & ~line_start_now;
        end
    end

    always @(posedge clk) begin
        lane_step_prime <= step_hold;
        lane_step_first <= step_first;
        lane_phase      <= phase;
        lane_step_base  <= step_hold ? PRIME_BASE : {1'b0, step_depth};
    end

    assign lane_step_phase = {{(3 - PHASE_W){1'b0}}, lane_phase};

    // ------------------------------------------------------------------------
    // Output schedule
    // ------------------------------------------------------------------------

    reg [CHAIN-1:0] token_chain;

    wire token_start = step_valid & ~step_hold & (phase == {PHASE_W{1'b0}});

    always @(posedge clk) begin
        if (!core_srst_n | line_start_now) begin
            token_chain <= {CHAIN{1'b0}};
        end else begin
            token_chain <= {token_chain[CHAIN-2:0], token_start};
        end
    end

    wire output_due = token_chain[C + 12] & ~line_start_now;

    assign sum_token   = token_chain[C + 10];
    assign total_token = token_chain[C + 11];
    assign out_token   = output_due & ~line_start_pin;

    // ------------------------------------------------------------------------
    // Line end
    // ------------------------------------------------------------------------

    reg last_output;
    reg line_ending;

    wire [13:0] out_next_depth = {1'b0, out_depth} + DEPTH_STEP;
    wire        out_last       = (out_next_depth >= {1'b0, line_length});
    wire        line_active_d  = line_start_now ? (par_length != 13'd0) : (line_active & ~line_ending);

    always @(posedge clk) begin
        if (!core_srst_n) begin
            last_output <= 1'b0;
            line_ending <= 1'b0;
            line_active <= 1'b0;
        end else begin
            last_output <= output_due & out_last & ~line_start_now;
            line_ending <= last_output & ~line_start_now;
            line_active <= line_active_d;
        end
    end

    // Depth count
    wire depth_clk;

    rxbf_clock_gate u_depth_gate (
        .clk         (clk),
        .enable      (!core_srst_n | line_start_now | output_due),
        .test_enable (scan_en),
        .gated_clk   (depth_clk)
    );

    always @(posedge depth_clk) begin
        if (!core_srst_n) begin
            out_depth <= 13'd0;
        end else if (line_start_now) begin
            out_depth <= 13'd0;
        end else begin
            out_depth <= out_next_depth[12:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sample schedule
    // ------------------------------------------------------------------------

    reg  [1:0] sample_phase;
    reg  [7:0] sample_count;
    reg        take_regular;

    wire [1:0] sample_phase_d = line_start_now ? 2'd1 : sample_phase + 2'd1;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            sample_phase <= 2'd0;
            sample_count <= 8'd0;
            take_regular <= 1'b0;
        end else begin
            sample_phase <= sample_phase_d;
            take_regular <= line_active_d & (sample_phase_d == 2'd0);
            if (line_start_now) begin
                sample_count <= 8'd1;
            end else if (take_regular) begin
                sample_count <= sample_count + 8'd1;
            end
        end
    end

    assign sample_take = line_start_now | take_regular;
    assign sample_slot = line_start_now ? 2'd0 : sample_count[1:0];
    assign sample_word = line_start_now ? 6'd0 : sample_count[7:2];

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    function [3:0] count_ones;
        input [LANES-1:0] bits;
        integer i;
        begin
            count_ones = 4'd0;
            for (i = 0; i < LANES; i = i + 1) begin
                count_ones = count_ones + {3'd0, bits[i]};
            end
        end
    endfunction

    wire active_now = line_start_now | line_active;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            cnt_line_inc       <= 1'b0;
            cnt_abort_inc      <= 1'b0;
            cnt_valid_err_inc  <= 1'b0;
            cnt_stale_read_inc <= 4'd0;
            cnt_pos_err_inc    <= 4'd0;
        end else begin
            cnt_line_inc       <= line_start_now;
            cnt_abort_inc      <= line_start_now & line_active;
            cnt_valid_err_inc  <= active_now & (sample_take ^ smp_valid_q);
            cnt_stale_read_inc <= count_ones(lane_stale_read);
            cnt_pos_err_inc    <= count_ones(lane_position_error);
        end
    end

endmodule
