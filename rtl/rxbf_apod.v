// ============================================================================
// rxbf_apod.v : apodization states of the 32 channels
// ============================================================================

module rxbf_apod #(
    parameter LANES = 8
) (
    input  wire              clk,
    input  wire              core_srst_n,
    input  wire              scan_en,
    input  wire              line_begin,
    input  wire              step_valid,
    input  wire              step_first,
    input  wire              step_hold,
    input  wire [2:0]        step_phase,
    input  wire [12:0]       step_depth,
    input  wire              fill_valid,
    input  wire [4:0]        fill_channel,
    input  wire [47:0]       fill_data,
    output wire [31:0]       fetch_want,
    output wire [95:0]       fetch_index,
    output wire [LANES*16-1:0] lane_weight
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam CHANNELS   = 32 / LANES;
    localparam PHASE_BITS = (CHANNELS == 8) ? 3 : 2;

    // ------------------------------------------------------------------------
    // Apodization entry fields
    // ------------------------------------------------------------------------

    wire [12:0] fill_zone_end = fill_data[47:35];
    wire [15:0] fill_weight   = fill_data[15:0];

    wire [PHASE_BITS-1:0] phase      = step_phase[PHASE_BITS-1:0];
    wire [4-PHASE_BITS:0] fill_lane  = fill_channel[4:PHASE_BITS];
    wire [PHASE_BITS-1:0] fill_phase = fill_channel[PHASE_BITS-1:0];

    // The zone checks start once the core reset has acted. Their registers
    // are cleared only by the synchronous reset, which a test-mode reset made
    // with the clocks stopped never applies. The flag feeds the assertions
    // alone, so synthesis removes it.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            reset_seen <= 1'b1;
        end
    end

    genvar lane;
    genvar member;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            // ----------------------------------------------------------------
            // Channel states of the lane, gathered for the phase select
            // ----------------------------------------------------------------

            wire [16*CHANNELS-1:0] weight_all;
            wire [13*CHANNELS-1:0] zone_end_all;
            wire [3*CHANNELS-1:0]  zone_all;
            wire [CHANNELS-1:0]    current_valid_all;
            wire [CHANNELS-1:0]    next_valid_all;
            wire [16*CHANNELS-1:0] next_weight_all;
            wire [13*CHANNELS-1:0] next_zone_end_all;
            wire [CHANNELS-1:0]    fill_current_all;

            wire lane_fill         = fill_valid && (fill_lane == lane);
            wire lane_fill_current = |fill_current_all;

            // ----------------------------------------------------------------
            // Step select
            // ----------------------------------------------------------------

            wire [15:0] weight_sel        = weight_all[16*phase +: 16];
            wire [12:0] zone_end_sel      = zone_end_all[13*phase +: 13];
            wire [2:0]  zone_sel          = zone_all[3*phase +: 3];
            wire        current_sel       = current_valid_all[phase];
            wire        next_sel          = next_valid_all[phase];
            wire [15:0] next_weight_sel   = next_weight_all[16*phase +: 16];
            wire [12:0] next_zone_end_sel = next_zone_end_all[13*phase +: 13];

            wire change = !step_first && current_sel && next_sel && (zone_sel != 3'd7) &&
                          (step_depth >= zone_end_sel);
            wire commit = step_valid && !step_hold && current_sel;

            // ----------------------------------------------------------------
            // Lane output
            // ----------------------------------------------------------------

            reg [15:0] weight_out;

            always @(posedge clk) begin
                if (step_valid) begin
                    weight_out <= change ? next_weight_sel : weight_sel;
                end
            end

            assign lane_weight[16*lane +: 16] = weight_out;

            // ----------------------------------------------------------------
            // Current zone bus
            // ----------------------------------------------------------------

            // The preload shares this bus with the zone change. Steps start well
            // after the preload has ended, so the two never meet.
            wire [15:0] current_weight   = lane_fill_current ? fill_weight : next_weight_sel;
            wire [12:0] current_zone_end = lane_fill_current ? fill_zone_end : next_zone_end_sel;

            always @(posedge clk) begin
                if (reset_seen && core_srst_n && lane_fill_current) begin
                    assert (!commit);
                end
            end

            // ----------------------------------------------------------------
            // Channel states
            // ----------------------------------------------------------------

            // Flag clock of the lane
            wire flag_clk;

            rxbf_clock_gate u_flag_gate (
                .clk         (clk),
                .enable      (!core_srst_n | line_begin | lane_fill | (commit & change)),
                .test_enable (scan_en),
                .gated_clk   (flag_clk)
            );

            for (member = 0; member < CHANNELS; member = member + 1) begin : g_channel

                localparam CHANNEL = lane * CHANNELS + member;

                reg [15:0] weight;
                reg [12:0] zone_end;
                reg [2:0]  zone;
                reg        current_valid;
                reg        next_valid;
                reg [15:0] next_weight;
                reg [12:0] next_zone_end;

                wire fill_here    = lane_fill && (fill_phase == member);
                wire fill_current = fill_here && !current_valid;
                wire fill_next    = fill_here && current_valid;
                wire change_here  = commit && change && (phase == member);
                wire current_clk;
                wire next_clk;

                assign fill_current_all[member] = fill_current;

                // Flags
                always @(posedge flag_clk) begin
                    if (!core_srst_n || line_begin) begin
                        current_valid <= 1'b0;
                        next_valid    <= 1'b0;
                        zone          <= 3'd0;
                    end else begin
                        if (fill_current) begin
                            current_valid <= 1'b1;
                        end
                        if (fill_next) begin
                            next_valid <= 1'b1;
                        end else if (change_here) begin
                            next_valid <= 1'b0;
                        end
                        if (change_here) begin
                            zone <= zone + 3'd1;
                        end
                    end
                end

                // Current zone
                rxbf_clock_gate u_current_gate (
                    .clk         (clk),
                    .enable      (fill_current || change_here),
                    .test_enable (scan_en),
                    .gated_clk   (current_clk)
                );

                always @(posedge current_clk) begin
                    weight   <= current_weight;
                    zone_end <= current_zone_end;
                end

                // Next zone
                rxbf_clock_gate u_next_gate (
                    .clk         (clk),
                    .enable      (fill_next),
                    .test_enable (scan_en),
                    .gated_clk   (next_clk)
                );

                always @(posedge next_clk) begin
                    next_weight   <= fill_weight;
                    next_zone_end <= fill_zone_end;
                end

                assign weight_all[16*member +: 16]        = weight;
                assign zone_end_all[13*member +: 13]      = zone_end;
                assign zone_all[3*member +: 3]            = zone;
                assign current_valid_all[member]          = current_valid;
                assign next_valid_all[member]             = next_valid;
                assign next_weight_all[16*member +: 16]   = next_weight;
                assign next_zone_end_all[13*member +: 13] = next_zone_end;

                // Fetch request
                assign fetch_want[CHANNEL]         = !current_valid || (!next_valid && (zone != 3'd7));
                assign fetch_index[3*CHANNEL +: 3] = current_valid ? zone + 3'd1 : 3'd0;

            end
        end
    endgenerate

endmodule
