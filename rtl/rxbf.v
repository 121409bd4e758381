// ============================================================================
// rxbf.v : 32-channel receive beamformer top level
// ============================================================================

module rxbf #(
    parameter       LANES     = 4,
    parameter [5:0] RING_NODE = 6'h05
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [383:0]       smp_data,
    input  wire               smp_valid,
    input  wire               line_start,

    output wire signed [23:0] beam_data,
    output wire               beam_valid,
    output wire [12:0]        beam_depth,

    input  wire               ring_clk,
    input  wire               ring_rst_n,
    input  wire [7:0]         ring_in_data,
    input  wire               ring_in_valid,
    output wire [7:0]         ring_out_data,
    output wire               ring_out_valid,

    input  wire               scan_mode,
    input  wire               scan_en,
    input  wire [8:0]         scan_in,
    output wire [8:0]         scan_out
);

    localparam WINDOWS_PER_LANE = 8 / LANES;

    // Chains are stitched after placement.
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire core_srst_n;
    wire ring_rst_n_s;

    rxbf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    rxbf_reset_sync_full u_core_sync_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_srst_n)
    );

    rxbf_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_n_s)
    );

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    wire [383:0] smp_data_q;
    wire         smp_valid_q;
    wire         line_start_q;

    rxbf_input_reg u_input (
        .clk          (clk),
        .scan_en      (scan_en),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .line_start   (line_start),
        .smp_data_q   (smp_data_q),
        .smp_valid_q  (smp_valid_q),
        .line_start_q (line_start_q)
    );

    // ------------------------------------------------------------------------
    // Line sequencer
    // ------------------------------------------------------------------------

    wire        ctl_enable;
    wire [12:0] par_length;
    wire [7:0]  par_latency;
    wire [4:0]  par_offset;
    wire [4:0]  par_shift;

    wire        line_start_now;
    wire        line_active;
    wire        sample_take;
    wire [1:0]  sample_slot;
    wire [5:0]  sample_word;

    wire        line_begin;
    wire [4:0]  line_offset;
    wire        step_valid;
    wire        step_first;
    wire        step_hold;
    wire [2:0]  step_phase;
    wire [2:0]  step_phase_next;
    wire [12:0] step_depth;

    wire        lane_step_valid;
    wire        lane_step_prime;
    wire        lane_step_first;
    wire [2:0]  lane_step_phase;
    wire [13:0] lane_step_base;

    wire        sum_token;
    wire        total_token;
    wire        out_token;
    wire [12:0] out_depth;
    wire [4:0]  out_shift;

    wire [LANES-1:0] lane_stale_read;
    wire [LANES-1:0] lane_position_error;

    wire        cnt_line_inc;
    wire        cnt_abort_inc;
    wire        cnt_valid_err_inc;
    wire [3:0]  cnt_stale_read_inc;
    wire [3:0]  cnt_pos_err_inc;
    wire [1:0]  cnt_stale_fetch_inc;

    rxbf_line_seq #(
        .LANES (LANES)
    ) u_line_seq (
        .clk                 (clk),
        .core_srst_n         (core_srst_n),
        .scan_en             (scan_en),
        .line_start          (line_start),
        .line_start_q        (line_start_q),
        .smp_valid_q         (smp_valid_q),
        .ctl_enable          (ctl_enable),
        .par_length          (par_length),
        .par_latency         (par_latency),
        .par_offset          (par_offset),
        .par_shift           (par_shift),
        .line_start_now      (line_start_now),
        .line_active         (line_active),
        .sample_take         (sample_take),
        .sample_slot         (sample_slot),
        .sample_word         (sample_word),
        .line_begin          (line_begin),
        .line_offset         (line_offset),
        .step_valid          (step_valid),
        .step_first          (step_first),
        .step_hold           (step_hold),
        .step_phase          (step_phase),
        .step_phase_next     (step_phase_next),
        .step_depth          (step_depth),
        .lane_step_valid     (lane_step_valid),
        .lane_step_prime     (lane_step_prime),
        .lane_step_first     (lane_step_first),
        .lane_step_phase     (lane_step_phase),
        .lane_step_base      (lane_step_base),
        .sum_token           (sum_token),
        .total_token         (total_token),
        .out_token           (out_token),
        .out_depth           (out_depth),
        .out_shift           (out_shift),
        .lane_stale_read     (lane_stale_read),
        .lane_position_error (lane_position_error),
        .cnt_line_inc        (cnt_line_inc),
        .cnt_abort_inc       (cnt_abort_inc),
        .cnt_valid_err_inc   (cnt_valid_err_inc),
        .cnt_stale_read_inc  (cnt_stale_read_inc),
        .cnt_pos_err_inc     (cnt_pos_err_inc)
    );

    // ------------------------------------------------------------------------
    // Delay and apodization tables
    // ------------------------------------------------------------------------

    wire [LANES*12-1:0] lane_delay;
    wire [LANES*16-1:0] lane_weight;
    wire                lane_state_valid;

    wire        tbl_req;
    wire        tbl_apod;
    wire        tbl_write;
    wire [7:0]  tbl_index;
    wire [47:0] tbl_wdata;
    wire        tbl_done;
    wire [47:0] tbl_rdata;

    rxbf_tables #(
        .LANES (LANES)
    ) u_tables (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .core_srst_n         (core_srst_n),
        .scan_en             (scan_en),
        .line_begin          (line_begin),
        .line_offset         (line_offset),
        .step_valid          (step_valid),
        .step_first          (step_first),
        .step_hold           (step_hold),
        .step_phase          (step_phase),
        .step_phase_next     (step_phase_next),
        .step_depth          (step_depth),
        .lane_delay          (lane_delay),
        .lane_weight         (lane_weight),
        .lane_state_valid    (lane_state_valid),
        .tbl_req             (tbl_req),
        .tbl_apod            (tbl_apod),
        .tbl_write           (tbl_write),
        .tbl_index           (tbl_index),
        .tbl_wdata           (tbl_wdata),
        .tbl_done            (tbl_done),
        .tbl_rdata           (tbl_rdata),
        .cnt_stale_fetch_inc (cnt_stale_fetch_inc)
    );

    // The checks below start once the core reset has acted. Their registers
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

    // The table answer arrives with the lanes' copy of the step.
    always @(posedge clk) begin
        if (reset_seen && core_srst_n) begin
            assert (!lane_step_valid || lane_state_valid);
        end
    end

    // ------------------------------------------------------------------------
    // Capture and sample windows
    // ------------------------------------------------------------------------

    wire [8*48-1:0] window_read_data;
    wire [7:0]      window_port_read;
    wire [7:0]      window_read_request;
    wire [8*8-1:0]  window_read_address;
    wire [LANES*8-1:0] lane_read_address;

    genvar cluster;
    genvar window;
    generate
        for (cluster = 0; cluster < 4; cluster = cluster + 1) begin : g_cluster
            wire         buffer_load;
            wire [5:0]   buffer_word;
            wire [7:0]   buffer_pending;
            wire [383:0] buffer_data;
            wire [7:0]   write_grant;

            rxbf_capture u_capture (
                .clk            (clk),
                .core_srst_n    (core_srst_n),
                .scan_en        (scan_en),
                .sample_data    (smp_data_q[96*cluster +: 96]),
                .sample_valid   (smp_valid_q),
                .sample_take    (sample_take),
                .sample_slot    (sample_slot),
                .sample_word    (sample_word),
                .write_grant    (write_grant),
                .buffer_load    (buffer_load),
                .buffer_word    (buffer_word),
                .buffer_pending (buffer_pending),
                .buffer_data    (buffer_data)
            );

            for (window = 0; window < 2; window = window + 1) begin : g_window
                localparam W = 2 * cluster + window;

                rxbf_window u_window (
                    .clk            (clk),
                    .core_srst_n    (core_srst_n),
                    .scan_en        (scan_en),
                    .read_request   (window_read_request[W]),
                    .read_address   (window_read_address[8*W +: 8]),
                    .port_read      (window_port_read[W]),
                    .read_data      (window_read_data[48*W +: 48]),
                    .buffer_load    (buffer_load),
                    .sample_word    (sample_word),
                    .buffer_word    (buffer_word),
                    .buffer_pending (buffer_pending[4*window +: 4]),
                    .buffer_data    (buffer_data[192*window +: 192]),
                    .write_grant    (write_grant[4*window +: 4])
                );

                assign window_read_address[8*W +: 8] = lane_read_address[8*(W/WINDOWS_PER_LANE) +: 8];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [LANES*35-1:0] lane_sum;
    wire [LANES-1:0]    lane_sum_valid;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            rxbf_lane #(
                .LANES (LANES)
            ) u_lane (
                .clk            (clk),
                .core_srst_n    (core_srst_n),
                .scan_en        (scan_en),
                .line_start_now (line_start_now),
                .step_valid     (lane_step_valid),
                .step_prime     (lane_step_prime),
                .step_first     (lane_step_first),
                .step_phase     (lane_step_phase),
                .step_base      (lane_step_base),
                .lane_delay     (lane_delay[12*lane +: 12]),
                .lane_weight    (lane_weight[16*lane +: 16]),
                .read_request   (window_read_request[WINDOWS_PER_LANE*lane +: WINDOWS_PER_LANE]),
                .read_address   (lane_read_address[8*lane +: 8]),
                .port_read      (window_port_read[WINDOWS_PER_LANE*lane +: WINDOWS_PER_LANE]),
                .read_data      (window_read_data[48*WINDOWS_PER_LANE*lane +: 48*WINDOWS_PER_LANE]),
                .lane_sum       (lane_sum[35*lane +: 35]),
                .lane_sum_valid (lane_sum_valid[lane]),
                .stale_read     (lane_stale_read[lane]),
                .position_error (lane_position_error[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reduction and beam output
    // ------------------------------------------------------------------------

    rxbf_reduce #(
        .LANES (LANES)
    ) u_reduce (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .core_srst_n    (core_srst_n),
        .scan_en        (scan_en),
        .lane_sum       (lane_sum),
        .lane_sum_valid (lane_sum_valid),
        .sum_token      (sum_token),
        .total_token    (total_token),
        .out_token      (out_token),
        .out_depth      (out_depth),
        .out_shift      (out_shift),
        .beam_data      (beam_data),
        .beam_valid     (beam_valid),
        .beam_depth     (beam_depth)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    rxbf_ring #(
        .LANES     (LANES),
        .RING_NODE (RING_NODE)
    ) u_ring (
        .ring_clk            (ring_clk),
        .ring_rst_n_s        (ring_rst_n_s),
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .scan_en             (scan_en),
        .ring_in_data        (ring_in_data),
        .ring_in_valid       (ring_in_valid),
        .ring_out_data       (ring_out_data),
        .ring_out_valid      (ring_out_valid),
        .ctl_enable          (ctl_enable),
        .par_length          (par_length),
        .par_latency         (par_latency),
        .par_offset          (par_offset),
        .par_shift           (par_shift),
        .line_active         (line_active),
        .tbl_req             (tbl_req),
        .tbl_apod            (tbl_apod),
        .tbl_write           (tbl_write),
        .tbl_index           (tbl_index),
        .tbl_wdata           (tbl_wdata),
        .tbl_done            (tbl_done),
        .tbl_rdata           (tbl_rdata),
        .cnt_line_inc        (cnt_line_inc),
        .cnt_abort_inc       (cnt_abort_inc),
        .cnt_valid_err_inc   (cnt_valid_err_inc),
        .cnt_stale_read_inc  (cnt_stale_read_inc),
        .cnt_stale_fetch_inc (cnt_stale_fetch_inc),
        .cnt_pos_err_inc     (cnt_pos_err_inc)
    );

endmodule
