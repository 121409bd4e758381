// ============================================================================
// rxbf_tables.v : profile and apodization tables with channel states
// ============================================================================

module rxbf_tables #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                core_rst_n,
    input  wire                core_srst_n,
    input  wire                scan_en,
    input  wire                line_begin,
    input  wire [4:0]          line_offset,
    input  wire                step_valid,
    input  wire                step_first,
    input  wire                step_hold,
    input  wire [2:0]          step_phase,
    input  wire [2:0]          step_phase_next,
    input  wire [12:0]         step_depth,
    output wire [LANES*12-1:0] lane_delay,
    output wire [LANES*16-1:0] lane_weight,
    output reg                 lane_state_valid,
    input  wire                tbl_req,
    input  wire                tbl_apod,
    input  wire                tbl_write,
    input  wire [7:0]          tbl_index,
    input  wire [47:0]         tbl_wdata,
    output wire                tbl_done,
    output wire [47:0]         tbl_rdata,
    output reg  [1:0]          cnt_stale_fetch_inc
);

    // ------------------------------------------------------------------------
    // Port frame
    // ------------------------------------------------------------------------

    reg [1:0] slot;
    reg       fetch_enable;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // Fetches wait for the first line after a reset. A preload started at
    // reset could still be running when that line starts, and its fetches
    // would then be counted as stale.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            fetch_enable <= 1'b0;
        end else if (line_begin) begin
            fetch_enable <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    reg        pending;
    reg        pending_issued;
    reg        pending_apod;
    reg        pending_write;
    reg [7:0]  pending_index;
    reg [47:0] pending_wdata;
    reg        ring_port;
    reg        ring_access;
    reg        ring_return;

    wire ring_take = pending && !pending_issued && (slot == 2'd3);

    // A request in the cycle of tbl_done is taken, as the old one ends there
    wire accept = tbl_req && (!pending || ring_return);

    always @(posedge clk) begin
        if (!core_srst_n) begin
            pending        <= 1'b0;
            pending_issued <= 1'b0;
        end else if (accept) begin
            pending        <= 1'b1;
            pending_issued <= 1'b0;
        end else if (ring_return) begin
            pending        <= 1'b0;
        end else if (ring_take) begin
            pending_issued <= 1'b1;
        end
    end

    // Request fields
    wire request_clk;

    rxbf_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (!core_srst_n | accept),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (!core_srst_n) begin
            pending_apod  <= 1'b0;
            pending_write <= 1'b0;
            pending_index <= 8'd0;
        end else begin
            pending_apod  <= tbl_apod;
            pending_write <= tbl_write;
            pending_index <= tbl_index;
        end
    end

    // Write data of both macros
    wire wdata_clk;

    rxbf_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        pending_wdata <= tbl_wdata;
    end

    always @(posedge clk) begin
        if (!core_srst_n) begin
            ring_port   <= 1'b0;
            ring_access <= 1'b0;
            ring_return <= 1'b0;
        end else begin
            ring_port   <= ring_take;
            ring_access <= ring_port;
            ring_return <= ring_access;
        end
    end

    assign tbl_done = ring_return;

    // ------------------------------------------------------------------------
    // Profile table
    // ------------------------------------------------------------------------

    wire [31:0] profile_want;
    wire [95:0] profile_index;
    wire        profile_enable;
    wire        profile_write;
    wire [7:0]  profile_address;
    wire [47:0] profile_sram_data;
    wire [47:0] profile_data;
    wire        profile_fill;
    wire [4:0]  profile_channel;
    wire        profile_stale;

    rxbf_table_port u_profile_port (
        .clk            (clk),
        .core_srst_n    (core_srst_n),
        .scan_en        (scan_en),
        .fetch_enable   (fetch_enable),
        .line_begin     (line_begin),
        .line_offset    (line_offset),
        .slot           (slot),
        .want           (profile_want),
        .want_index     (profile_index),
        .ring_take      (ring_take && !pending_apod),
        .ring_access    (ring_access && !pending_apod),
        .ring_write     (pending_write),
        .ring_index     (pending_index),
        .sram_enable    (profile_enable),
        .sram_write     (profile_write),
        .sram_address   (profile_address),
        .sram_read_data (profile_sram_data),
        .read_data      (profile_data),
        .fill_valid     (profile_fill),
        .fill_channel   (profile_channel),
        .stale          (profile_stale)
    );

    rxbf_sram_256x48 u_profile_sram (
        .clk        (clk),
        .enable     (profile_enable),
        .write      (profile_write),
        .address    (profile_address),
        .write_data (pending_wdata),
        .read_data  (profile_sram_data)
    );

    rxbf_delay_gen #(
        .LANES (LANES)
    ) u_delay_gen (
        .clk             (clk),
        .core_srst_n     (core_srst_n),
        .scan_en         (scan_en),
        .line_begin      (line_begin),
        .step_valid      (step_valid),
        .step_first      (step_first),
        .step_hold       (step_hold),
        .step_phase      (step_phase),
        .step_phase_next (step_phase_next),
        .step_depth      (step_depth),
        .fill_valid      (profile_fill),
        .fill_channel    (profile_channel),
        .fill_data       (profile_data),
        .fetch_want      (profile_want),
        .fetch_index     (profile_index),
        .lane_delay      (lane_delay)
    );

    // ------------------------------------------------------------------------
    // Apodization table
    // ------------------------------------------------------------------------

    wire [31:0] apod_want;
    wire [95:0] apod_index;
    wire        apod_enable;
    wire        apod_write;
    wire [7:0]  apod_address;
    wire [47:0] apod_sram_data;
    wire [47:0] apod_data;
    wire        apod_fill;
    wire [4:0]  apod_channel;
    wire        apod_stale;

    rxbf_table_port u_apod_port (
        .clk            (clk),
        .core_srst_n    (core_srst_n),
        .scan_en        (scan_en),
        .fetch_enable   (fetch_enable),
        .line_begin     (line_begin),
        .line_offset    (line_offset),
        .slot           (slot),
        .want           (apod_want),
        .want_index     (apod_index),
        .ring_take      (ring_take && pending_apod),
        .ring_access    (ring_access && pending_apod),
        .ring_write     (pending_write),
        .ring_index     (pending_index),
        .sram_enable    (apod_enable),
        .sram_write     (apod_write),
        .sram_address   (apod_address),
        .sram_read_data (apod_sram_data),
        .read_data      (apod_data),
        .fill_valid     (apod_fill),
        .fill_channel   (apod_channel),
        .stale          (apod_stale)
    );

    rxbf_sram_256x48 u_apod_sram (
        .clk        (clk),
        .enable     (apod_enable),
        .write      (apod_write),
        .address    (apod_address),
        .write_data (pending_wdata),
        .read_data  (apod_sram_data)
    );

    rxbf_apod #(
        .LANES (LANES)
    ) u_apod (
        .clk          (clk),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .line_begin   (line_begin),
        .step_valid   (step_valid),
        .step_first   (step_first),
        .step_hold    (step_hold),
        .step_phase   (step_phase),
        .step_depth   (step_depth),
        .fill_valid   (apod_fill),
        .fill_channel (apod_channel),
        .fill_data    (apod_data),
        .fetch_want   (apod_want),
        .fetch_index  (apod_index),
        .lane_weight  (lane_weight)
    );

    // ------------------------------------------------------------------------
    // Ring read data and counters
    // ------------------------------------------------------------------------

    // The read register holds the ring's entry only in the cycle of tbl_done,
    // because a fetch in the following slot can overwrite it.
    assign tbl_rdata = pending_apod ? apod_data : profile_data;

    // The step comes from registers on the synchronous reset, so the answer's
    // valid follows the same reset and never drops ahead of the step.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            lane_state_valid    <= 1'b0;
            cnt_stale_fetch_inc <= 2'd0;
        end else begin
            lane_state_valid    <= step_valid;
            cnt_stale_fetch_inc <= {apod_stale, profile_stale};
        end
    end

endmodule
