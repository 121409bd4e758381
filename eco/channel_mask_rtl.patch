diff -ruN a/rtl/rxbf.v b/rtl/rxbf.v
--- a/rtl/rxbf.v
+++ b/rtl/rxbf.v
@@ -91,6 +91,7 @@
     wire [7:0]  par_latency;
     wire [4:0]  par_offset;
     wire [4:0]  par_shift;
+    wire [31:0] par_mask;
 
     wire        line_start_now;
     wire        line_active;
@@ -100,6 +101,7 @@
 
     wire        line_begin;
     wire [4:0]  line_offset;
+    wire [31:0] line_mask;
     wire        step_valid;
     wire        step_first;
     wire        step_hold;
@@ -143,6 +145,7 @@
         .par_latency         (par_latency),
         .par_offset          (par_offset),
         .par_shift           (par_shift),
+        .par_mask            (par_mask),
         .line_start_now      (line_start_now),
         .line_active         (line_active),
         .sample_take         (sample_take),
@@ -150,6 +153,7 @@
         .sample_word         (sample_word),
         .line_begin          (line_begin),
         .line_offset         (line_offset),
+        .line_mask           (line_mask),
         .step_valid          (step_valid),
         .step_first          (step_first),
         .step_hold           (step_hold),
@@ -181,6 +185,7 @@
 
     wire [LANES*12-1:0] lane_delay;
     wire [LANES*16-1:0] lane_weight;
+    wire [LANES-1:0]    lane_mask;
     wire                lane_state_valid;
 
     wire        tbl_req;
@@ -200,6 +205,7 @@
         .scan_en             (scan_en),
         .line_begin          (line_begin),
         .line_offset         (line_offset),
+        .line_mask           (line_mask),
         .step_valid          (step_valid),
         .step_first          (step_first),
         .step_hold           (step_hold),
@@ -208,6 +214,7 @@
         .step_depth          (step_depth),
         .lane_delay          (lane_delay),
         .lane_weight         (lane_weight),
+        .lane_mask           (lane_mask),
         .lane_state_valid    (lane_state_valid),
         .tbl_req             (tbl_req),
         .tbl_apod            (tbl_apod),
@@ -324,6 +331,7 @@
                 .step_base      (lane_step_base),
                 .lane_delay     (lane_delay[12*lane +: 12]),
                 .lane_weight    (lane_weight[16*lane +: 16]),
+                .lane_mask      (lane_mask[lane]),
                 .read_request   (window_read_request[WINDOWS_PER_LANE*lane +: WINDOWS_PER_LANE]),
                 .read_address   (lane_read_address[8*lane +: 8]),
                 .port_read      (window_port_read[WINDOWS_PER_LANE*lane +: WINDOWS_PER_LANE]),
@@ -381,6 +389,7 @@
         .par_latency         (par_latency),
         .par_offset          (par_offset),
         .par_shift           (par_shift),
+        .par_mask            (par_mask),
         .line_active         (line_active),
         .tbl_req             (tbl_req),
         .tbl_apod            (tbl_apod),
diff -ruN a/rtl/rxbf_apod.v b/rtl/rxbf_apod.v
--- a/rtl/rxbf_apod.v
+++ b/rtl/rxbf_apod.v
@@ -17,9 +17,11 @@
     input  wire              fill_valid,
     input  wire [4:0]        fill_channel,
     input  wire [47:0]       fill_data,
+    input  wire [31:0]       line_mask,
     output wire [31:0]       fetch_want,
     output wire [95:0]       fetch_index,
-    output wire [LANES*16-1:0] lane_weight
+    output wire [LANES*16-1:0] lane_weight,
+    output wire [LANES-1:0]  lane_mask
 );
 
     // ------------------------------------------------------------------------
@@ -106,6 +108,24 @@
 
             assign lane_weight[16*lane +: 16] = weight_out;
 
+            // Mask bit of the channel in this step, loaded beside its weight
+            wire [CHANNELS-1:0] mask_all = line_mask[CHANNELS*lane +: CHANNELS];
+            wire                mask_clk;
+            reg                 mask_out;
+
+            rxbf_clock_gate u_mask_gate (
+                .clk         (clk),
+                .enable      (step_valid),
+                .test_enable (scan_en),
+                .gated_clk   (mask_clk)
+            );
+
+            always @(posedge mask_clk) begin
+                mask_out <= mask_all[phase];
+            end
+
+            assign lane_mask[lane] = mask_out;
+
             // ----------------------------------------------------------------
             // Current zone bus
             // ----------------------------------------------------------------
diff -ruN a/rtl/rxbf_lane.v b/rtl/rxbf_lane.v
--- a/rtl/rxbf_lane.v
+++ b/rtl/rxbf_lane.v
@@ -18,6 +18,7 @@
     input  wire [13:0]             step_base,
     input  wire [11:0]             lane_delay,
     input  wire [15:0]             lane_weight,
+    input  wire                    lane_mask,
 
     // Window ports
     output wire [8/LANES-1:0]      read_request,
@@ -83,7 +84,7 @@
         position_phase  <= step_phase[PHASE_W-1:0];
         position_index  <= position;
         position_frac   <= lane_delay[3:0];
-        position_weight <= lane_weight;
+        position_weight <= lane_weight & {16{~lane_mask}};
     end
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/rxbf_line_seq.v b/rtl/rxbf_line_seq.v
--- a/rtl/rxbf_line_seq.v
+++ b/rtl/rxbf_line_seq.v
@@ -20,6 +20,7 @@
     input  wire [7:0]       par_latency,
     input  wire [4:0]       par_offset,
     input  wire [4:0]       par_shift,
+    input  wire [31:0]      par_mask,
 
     output wire             line_start_now,
     output reg              line_active,
@@ -32,6 +33,7 @@
     // Table unit
     output reg              line_begin,
     output reg  [4:0]       line_offset,
+    output reg  [31:0]      line_mask,
     output reg              step_valid,
     output reg              step_first,
     output reg              step_hold,
@@ -116,6 +118,21 @@
         out_shift   <= par_shift;
     end
 
+    // Line copy of the channel mask, beside the parameters but on a gate of
+    // its own
+    wire line_mask_clk;
+
+    rxbf_clock_gate u_line_mask_gate (
+        .clk         (clk),
+        .enable      (line_start_now),
+        .test_enable (scan_en),
+        .gated_clk   (line_mask_clk)
+    );
+
+    always @(posedge line_mask_clk) begin
+        line_mask <= par_mask;
+    end
+
     always @(posedge clk) begin
         if (!core_srst_n) begin
             line_begin <= 1'b0;
diff -ruN a/rtl/rxbf_regs.v b/rtl/rxbf_regs.v
--- a/rtl/rxbf_regs.v
+++ b/rtl/rxbf_regs.v
@@ -6,6 +6,7 @@
     input  wire        clk,
     input  wire        core_rst_n,
     input  wire        core_srst_n,
+    input  wire        scan_en,
 
     input  wire        access_start,
     input  wire        access_write,
@@ -19,6 +20,7 @@
     output wire [7:0]  par_latency,
     output wire [4:0]  par_offset,
     output wire [4:0]  par_shift,
+    output wire [31:0] par_mask,
     input  wire        line_active,
 
     output wire        tbl_req,
@@ -46,6 +48,7 @@
     localparam [3:0] REG_LINE_LATENCY         = 4'h3;
     localparam [3:0] REG_APERTURE_OFFSET      = 4'h4;
     localparam [3:0] REG_OUTPUT_SHIFT         = 4'h5;
+    localparam [3:0] REG_CHANNEL_MASK         = 4'h6;
     localparam [3:0] REG_STATUS               = 4'h8;
     localparam [3:0] REG_LINE_COUNT           = 4'h9;
     localparam [3:0] REG_ABORT_COUNT          = 4'hA;
@@ -128,6 +131,25 @@
         end
     end
 
+    // Channel mask, on a gate of its own so that the cones of the other
+    // shadow registers stay as they are
+    reg [31:0] channel_mask;
+    wire       mask_clk;
+
+    rxbf_clock_gate u_mask_gate (
+        .clk         (clk),
+        .enable      (register_write & (register_index == REG_CHANNEL_MASK)),
+        .test_enable (scan_en),
+        .gated_clk   (mask_clk)
+    );
+
+    always @(posedge mask_clk or negedge core_rst_n) begin
+        if (!core_rst_n)
+            channel_mask <= 32'd0;
+        else
+            channel_mask <= access_data;
+    end
+
     // ------------------------------------------------------------------------
     // Counters
     // ------------------------------------------------------------------------
@@ -197,6 +219,7 @@
             REG_LINE_LATENCY:         register_data = {24'd0, line_latency};
             REG_APERTURE_OFFSET:      register_data = {27'd0, aperture_offset};
             REG_OUTPUT_SHIFT:         register_data = {27'd0, output_shift};
+            REG_CHANNEL_MASK:         register_data = channel_mask;
             REG_STATUS:               register_data = {30'd0, error_flag, line_active};
             REG_LINE_COUNT:           register_data = {16'd0, line_count};
             REG_ABORT_COUNT:          register_data = {16'd0, abort_count};
@@ -218,6 +241,7 @@
     assign par_latency = line_latency;
     assign par_offset  = aperture_offset;
     assign par_shift   = output_shift;
+    assign par_mask    = channel_mask;
 
     // The table fields come straight from the captured request, which has no
     // reset and stays unchanged until the reply
diff -ruN a/rtl/rxbf_ring.v b/rtl/rxbf_ring.v
--- a/rtl/rxbf_ring.v
+++ b/rtl/rxbf_ring.v
@@ -22,6 +22,7 @@
     output wire [7:0]  par_latency,
     output wire [4:0]  par_offset,
     output wire [4:0]  par_shift,
+    output wire [31:0] par_mask,
     input  wire        line_active,
 
     output wire        tbl_req,
@@ -112,6 +113,7 @@
         .clk                 (clk),
         .core_rst_n          (core_rst_n),
         .core_srst_n         (core_srst_n),
+        .scan_en             (scan_en),
         .access_start        (access_start),
         .access_write        (access_write),
         .access_addr         (access_addr),
@@ -123,6 +125,7 @@
         .par_latency         (par_latency),
         .par_offset          (par_offset),
         .par_shift           (par_shift),
+        .par_mask            (par_mask),
         .line_active         (line_active),
         .tbl_req             (tbl_req),
         .tbl_apod            (tbl_apod),
diff -ruN a/rtl/rxbf_ring_node.v b/rtl/rxbf_ring_node.v
--- a/rtl/rxbf_ring_node.v
+++ b/rtl/rxbf_ring_node.v
@@ -200,7 +200,7 @@
     // Address map
     wire addr_config   = held_addr == 16'h0000;
     wire addr_register = held_addr[15:4] == 12'h000 &&
-                         ((held_addr[3:0] >= 4'h1 && held_addr[3:0] <= 4'h5) ||
+                         ((held_addr[3:0] >= 4'h1 && held_addr[3:0] <= 4'h6) ||
                           (held_addr[3:0] >= 4'h8 && held_addr[3:0] <= 4'hD));
     wire addr_table    = held_addr[15:9] == 7'h08 || held_addr[15:9] == 7'h10;
     wire addr_core     = addr_register | addr_table;
diff -ruN a/rtl/rxbf_tables.v b/rtl/rxbf_tables.v
--- a/rtl/rxbf_tables.v
+++ b/rtl/rxbf_tables.v
@@ -19,6 +19,8 @@
     input  wire [12:0]         step_depth,
     output wire [LANES*12-1:0] lane_delay,
     output wire [LANES*16-1:0] lane_weight,
+    input  wire [31:0]         line_mask,
+    output wire [LANES-1:0]    lane_mask,
     output reg                 lane_state_valid,
     input  wire                tbl_req,
     input  wire                tbl_apod,
@@ -271,9 +273,11 @@
         .fill_valid   (apod_fill),
         .fill_channel (apod_channel),
         .fill_data    (apod_data),
+        .line_mask    (line_mask),
         .fetch_want   (apod_want),
         .fetch_index  (apod_index),
-        .lane_weight  (lane_weight)
+        .lane_weight  (lane_weight),
+        .lane_mask    (lane_mask)
     );
 
     // ------------------------------------------------------------------------
