// ============================================================================
// rxbf_lane.v : channel caches, interpolation, weighting and accumulation
// ============================================================================

module rxbf_lane #(
    parameter LANES = 8
) (
    input  wire                    clk,
    input  wire                    core_srst_n,
    input  wire                    scan_en,
    input  wire                    line_start_now,

    // Step and table answer
    input  wire                    step_valid,
    input  wire                    step_prime,
    input  wire                    step_first,
    input  wire [2:0]              step_phase,
    input  wire [13:0]             step_base,
    input  wire [11:0]             lane_delay,
    input  wire [15:0]             lane_weight,

    // Window ports
    output wire [8/LANES-1:0]      read_request,
    output wire [7:0]              read_address,
    input  wire [8/LANES-1:0]      port_read,
    input  wire [8/LANES*48-1:0]   read_data,

    // Channel sum and events
    output wire [34:0]             lane_sum,
    output reg                     lane_sum_valid,
    output wire                    stale_read,
    output reg                     position_error
);

    localparam C       = 32 / LANES;
    localparam WINDOWS = 8 / LANES;
    localparam PHASE_W = (LANES == 8) ? 2 : 3;
    localparam SUM_W   = (LANES == 8) ? 34 : 35;

    localparam [PHASE_W-1:0] LAST_PHASE = {PHASE_W{1'b1}};

    // ------------------------------------------------------------------------
    // Pipeline clock
    // ------------------------------------------------------------------------

    // The data registers of every stage load while anything is in flight in
    // the lane, and stand still between lines.
    wire pipeline_clk;
    wire lane_busy;

    rxbf_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (lane_busy),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // ------------------------------------------------------------------------
    // Read position
    // ------------------------------------------------------------------------

    wire [13:0] position = step_base + {6'd0, lane_delay[11:4]};

    reg               position_valid;
    reg               position_prime;
    reg               position_first;
    reg [PHASE_W-1:0] position_phase;
    reg [13:0]        position_index;
    reg [3:0]         position_frac;
    reg [15:0]        position_weight;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            position_valid <= 1'b0;
        end else begin
            position_valid <= step_valid & ~line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        position_prime  <= step_prime;
        position_first  <= step_first;
        position_phase  <= step_phase[PHASE_W-1:0];
        position_index  <= position;
        position_frac   <= lane_delay[3:0];
        position_weight <= lane_weight;
    end

    // ------------------------------------------------------------------------
    // Cache decision
    // ------------------------------------------------------------------------

    reg [11:0] cached_word [0:C-1];

    wire [11:0] word_index = position_index[13:2];
    wire [11:0] cached     = cached_word[position_phase];
    wire        word_hit   = (word_index == cached);
    wire        word_next  = (word_index == cached + 12'd1);
    wire        decide     = position_valid & ~line_start_now;
    wire        need_read  = position_prime | ~word_hit;

    always @(posedge clk) begin
        if (decide) begin
            cached_word[position_phase] <= word_index;
        end
    end

    reg               request_valid;
    reg               request_read;
    reg [7:0]         request_address;
    reg [PHASE_W-1:0] request_phase;
    reg [1:0]         request_offset;
    reg [3:0]         request_frac;
    reg [15:0]        request_weight;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            request_valid  <= 1'b0;
            request_read   <= 1'b0;
            position_error <= 1'b0;
        end else begin
            request_valid  <= decide & ~position_prime;
            request_read   <= decide & need_read;
            position_error <= decide & ~position_prime & ~position_first & ~word_hit & ~word_next;
        end
    end

    // The word after the new one is read, so the cache holds words m and m+1.
    always @(posedge pipeline_clk) begin
        request_address <= {position_phase[1:0], word_index[5:0] + 6'd1};
        request_phase   <= position_phase;
        request_offset  <= position_index[1:0];
        request_frac    <= position_frac;
        request_weight  <= position_weight;
    end

    assign read_address = request_address;

    genvar window;
    generate
        for (window = 0; window < WINDOWS; window = window + 1) begin : g_request
            if (WINDOWS == 1) begin : g_single
                assign read_request[window] = request_read & ~line_start_now;
            end else begin : g_pair
                assign read_request[window] = request_read & ~line_start_now &
                                              (request_phase[PHASE_W-1] == window);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Window access
    // ------------------------------------------------------------------------

    reg               issue_valid;
    reg               issue_read;
    reg [PHASE_W-1:0] issue_phase;
    reg [1:0]         issue_offset;
    reg [3:0]         issue_frac;
    reg [15:0]        issue_weight;

    reg               access_valid;
    reg               access_read;
    reg               access_stale;
    reg [PHASE_W-1:0] access_phase;
    reg [1:0]         access_offset;
    reg [3:0]         access_frac;
    reg [15:0]        access_weight;

    reg               fetch_valid;
    reg               fetch_read;
    reg               fetch_stale;
    reg [PHASE_W-1:0] fetch_phase;
    reg [1:0]         fetch_offset;
    reg [3:0]         fetch_frac;
    reg [15:0]        fetch_weight;

    // Reads already at the macro run on to the cache stage and are dropped there.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            issue_valid  <= 1'b0;
            issue_read   <= 1'b0;
            access_valid <= 1'b0;
            access_read  <= 1'b0;
            access_stale <= 1'b0;
            fetch_valid  <= 1'b0;
            fetch_read   <= 1'b0;
            fetch_stale  <= 1'b0;
        end else begin
            issue_valid  <= request_valid & ~line_start_now;
            issue_read   <= request_read & ~line_start_now;
            access_valid <= issue_valid & ~line_start_now;
            access_read  <= issue_read;
            access_stale <= line_start_now;
            fetch_valid  <= access_valid & ~line_start_now;
            fetch_read   <= access_read;
            fetch_stale  <= access_stale | line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        issue_phase   <= request_phase;
        issue_offset  <= request_offset;
        issue_frac    <= request_frac;
        issue_weight  <= request_weight;
        access_phase  <= issue_phase;
        access_offset <= issue_offset;
        access_frac   <= issue_frac;
        access_weight <= issue_weight;
        fetch_phase   <= access_phase;
        fetch_offset  <= access_offset;
        fetch_frac    <= access_frac;
        fetch_weight  <= access_weight;
    end

    // ------------------------------------------------------------------------
    // Channel caches
    // ------------------------------------------------------------------------

    wire        cache_write = fetch_read & ~fetch_stale & ~line_start_now;
    wire [47:0] fetch_data;

    assign stale_read = fetch_read & (fetch_stale | line_start_now);

    generate
        if (WINDOWS == 1) begin : g_fetch_single
            assign fetch_data = read_data;
        end else begin : g_fetch_pair
            assign fetch_data = fetch_phase[PHASE_W-1] ? read_data[95:48] : read_data[47:0];
        end
    endgenerate

    // Samples 0 to 3 of the low word and sample 0 of the high word
    wire [C*60-1:0] cache_view;

    genvar channel;
    generate
        for (channel = 0; channel < C; channel = channel + 1) begin : g_cache
            wire       bank_clk;
            reg [47:0] word_low;
            reg [47:0] word_high;

            rxbf_clock_gate u_gate (
                .clk         (clk),
                .enable      (cache_write & (fetch_phase == channel)),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                word_low  <= word_high;
                word_high <= fetch_data;
            end

            assign cache_view[60*channel +: 60] = {word_high[11:0], word_low};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sample select
    // ------------------------------------------------------------------------

    reg               select_valid;
    reg [PHASE_W-1:0] select_phase;
    reg [1:0]         select_offset;
    reg [3:0]         select_frac;
    reg [15:0]        select_weight;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= fetch_valid & ~line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        select_phase  <= fetch_phase;
        select_offset <= fetch_offset;
        select_frac   <= fetch_frac;
        select_weight <= fetch_weight;
    end

    wire [59:0] selected_words = cache_view[60*select_phase +: 60];
    wire [23:0] selected_pair  = selected_words[12*select_offset +: 24];

    reg               interp_valid;
    reg               interp_first;
    reg               interp_last;
    reg [11:0]        sample_early;
    reg [11:0]        sample_late;
    reg [3:0]         interp_frac;
    reg [15:0]        interp_weight;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            interp_valid <= 1'b0;
        end else begin
            interp_valid <= select_valid & ~line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        interp_first  <= (select_phase == {PHASE_W{1'b0}});
        interp_last   <= (select_phase == LAST_PHASE);
        sample_early  <= selected_pair[11:0];
        sample_late   <= selected_pair[23:12];
        interp_frac   <= select_frac;
        interp_weight <= select_weight;
    end

    // ------------------------------------------------------------------------
    // Interpolation
    // ------------------------------------------------------------------------

    // x0 (16 - f) + x1 f = 16 x0 + (x1 - x0) f lies in [-32768, 32752], so the
    // sum is formed modulo 2^16 and is exact.
    wire [15:0] early_wide   = {{4{sample_early[11]}}, sample_early};
    wire [15:0] late_wide    = {{4{sample_late[11]}}, sample_late};
    wire [15:0] sample_step  = late_wide - early_wide;
    wire [15:0] interpolated = {sample_early, 4'd0} +
                               (interp_frac[0] ? sample_step : 16'd0) +
                               (interp_frac[1] ? {sample_step[14:0], 1'd0} : 16'd0) +
                               (interp_frac[2] ? {sample_step[13:0], 2'd0} : 16'd0) +
                               (interp_frac[3] ? {sample_step[12:0], 3'd0} : 16'd0);

    reg               multiply_valid;
    reg               multiply_first;
    reg               multiply_last;
    reg [15:0]        multiply_sample;
    reg [15:0]        multiply_weight;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= interp_valid & ~line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        multiply_first  <= interp_first;
        multiply_last   <= interp_last;
        multiply_sample <= interpolated;
        multiply_weight <= interp_weight;
    end

    // ------------------------------------------------------------------------
    // Weight multiply, carry-save rows then the final add
    // ------------------------------------------------------------------------

    wire [31:0] product_sum;
    wire [31:0] product_carry;

    rxbf_multiply u_multiply (
        .sample        (multiply_sample),
        .weight        (multiply_weight),
        .product_sum   (product_sum),
        .product_carry (product_carry)
    );

    // The carry-save rows settle early at both ends of the product. The low
    // bits are added here with their carry kept, and the top bits are added
    // for either carry in, so the product stage adds the middle bits alone.
    localparam LOW_BITS = 8;
    localparam TOP_BITS = 3;
    localparam TOP_LSB  = 32 - TOP_BITS;

    wire [LOW_BITS:0]        low_total   = {1'b0, product_sum[LOW_BITS-1:0]} +
                                           {1'b0, product_carry[LOW_BITS-1:0]};
    wire [31:TOP_LSB]        top_total   = product_sum[31:TOP_LSB] + product_carry[31:TOP_LSB];
    wire [31:TOP_LSB]        top_carried = product_sum[31:TOP_LSB] + product_carry[31:TOP_LSB] +
                                           {{(TOP_BITS-1){1'b0}}, 1'b1};

    reg                      partial_valid;
    reg                      partial_first;
    reg                      partial_last;
    reg [LOW_BITS-1:0]       partial_low;
    reg                      partial_low_carry;
    reg [TOP_LSB-1:LOW_BITS] partial_sum;
    reg [TOP_LSB-1:LOW_BITS] partial_carry;
    reg [31:TOP_LSB]         partial_top;
    reg [31:TOP_LSB]         partial_top_carried;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= multiply_valid & ~line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        partial_first       <= multiply_first;
        partial_last        <= multiply_last;
        partial_low         <= low_total[LOW_BITS-1:0];
        partial_low_carry   <= low_total[LOW_BITS];
        partial_sum         <= product_sum[TOP_LSB-1:LOW_BITS];
        partial_carry       <= product_carry[TOP_LSB-1:LOW_BITS];
        partial_top         <= top_total;
        partial_top_carried <= top_carried;
    end

    wire [TOP_LSB:LOW_BITS] middle_total = {1'b0, partial_sum} + {1'b0, partial_carry} +
                                           {{(TOP_LSB-LOW_BITS){1'b0}}, partial_low_carry};
    wire [31:TOP_LSB]       top_sel      = middle_total[TOP_LSB] ? partial_top_carried : partial_top;
    wire [31:0]             weighted     = {top_sel, middle_total[TOP_LSB-1:LOW_BITS], partial_low};

    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg [31:0]        product;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= partial_valid & ~line_start_now;
        end
    end

    always @(posedge pipeline_clk) begin
        product_first <= partial_first;
        product_last  <= partial_last;
        product       <= weighted;
    end

    // ------------------------------------------------------------------------
    // Accumulation over the lane's channels
    // ------------------------------------------------------------------------

    reg  [SUM_W-1:0] accumulator;
    wire [SUM_W-1:0] product_wide = {{(SUM_W-32){product[31]}}, product};

    always @(posedge pipeline_clk) begin
        if (product_valid) begin
            accumulator <= product_first ? product_wide : accumulator + product_wide;
        end
    end

    always @(posedge clk) begin
        if (!core_srst_n) begin
            lane_sum_valid <= 1'b0;
        end else begin
            lane_sum_valid <= product_valid & product_last & ~line_start_now;
        end
    end

    assign lane_sum = {{(35-SUM_W){accumulator[SUM_W-1]}}, accumulator};

    assign lane_busy = step_valid | position_valid | request_valid | request_read |
                       issue_valid | issue_read | access_valid | access_read |
                       fetch_valid | fetch_read | select_valid | interp_valid |
                       multiply_valid | partial_valid | product_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Issued output periods
    reg [C+6:0] issue_history;

    always @(posedge clk) begin
        if (!core_srst_n | line_start_now) begin
            issue_history <= {(C+7){1'b0}};
        end else begin
            issue_history <= {issue_history[C+5:0], issue_valid & (issue_phase == {PHASE_W{1'b0}})};
        end
    end

    // The checks below start once the core reset has been applied. Before
    // that the registers hold whatever power-up left in them, and the
    // synchronous reset reaches them only while core_srst_n is low. The flag
    // feeds the assertions alone, so synthesis removes it.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Every read is at the macro in the cycle it was planned for, and every
    // output period reaches the lane sum after exactly C + 7 cycles.
    generate
        for (window = 0; window < WINDOWS; window = window + 1) begin : g_check
            wire planned;

            if (WINDOWS == 1) begin : g_single
                assign planned = issue_read;
            end else begin : g_pair
                assign planned = issue_read & (issue_phase[PHASE_W-1] == window);
            end

            always @(posedge clk) begin
                if (reset_seen && core_srst_n) begin
                    assert (port_read[window] == planned);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset_seen && core_srst_n) begin
            assert (issue_history[C+6] == lane_sum_valid);
        end
    end

endmodule
