diff -ruN a/tb/rxbf_image.sv b/tb/rxbf_image.sv
--- a/tb/rxbf_image.sv
+++ b/tb/rxbf_image.sv
@@ -13,6 +13,7 @@
     localparam bit [15:0] LINE_LATENCY    = 16'h0003;
     localparam bit [15:0] APERTURE_OFFSET = 16'h0004;
     localparam bit [15:0] OUTPUT_SHIFT    = 16'h0005;
+    localparam bit [15:0] CHANNEL_MASK    = 16'h0006;
 
     localparam int PROFILE = 0;
     localparam int APOD    = 1;
@@ -26,6 +27,7 @@
             LINE_LATENCY:    return 32'h0000_00ff;
             APERTURE_OFFSET: return 32'h0000_001f;
             OUTPUT_SHIFT:    return 32'h0000_001f;
+            CHANNEL_MASK:    return 32'hffff_ffff;
             default:         return 32'h0;
         endcase
     endfunction
@@ -45,9 +47,9 @@
 
     class rxbf_image;
 
-        bit [31:0] register             [1:5];
-        bit [31:0] register_alternative [1:5];
-        bit        register_open        [1:5];
+        bit [31:0] register             [1:6];
+        bit [31:0] register_alternative [1:6];
+        bit        register_open        [1:6];
 
         bit [47:0] entry             [2][256];
         bit [47:0] entry_alternative [2][256];
@@ -75,7 +77,7 @@
         // --------------------------------------------------------------------
 
         function void reset_registers();
-            for (int a = 1; a <= 5; a++) begin
+            for (int a = 1; a <= 6; a++) begin
                 register[a]      = (a == LINE_LATENCY) ? 32'd64 : 32'd0;
                 register_open[a] = 0;
             end
@@ -101,7 +103,7 @@
         endfunction
 
         function bit registers_open();
-            for (int a = 2; a <= 5; a++)
+            for (int a = 2; a <= 6; a++)
                 if (register_open[a])
                     return 1;
             return 0;
@@ -171,6 +173,7 @@
             bit             unknown [2][256];
             model = new(step, int'(register[LINE_LENGTH]), int'(register[LINE_LATENCY]),
                         int'(register[APERTURE_OFFSET]), int'(register[OUTPUT_SHIFT]));
+            model.mask = register[CHANNEL_MASK];
             model.load_tables(entry[PROFILE], entry[APOD]);
             foreach (unknown[t, e])
                 unknown[t][e] = entry_open[t][e] || !entry_written[t][e];
diff -ruN a/tb/rxbf_model.sv b/tb/rxbf_model.sv
--- a/tb/rxbf_model.sv
+++ b/tb/rxbf_model.sv
@@ -82,6 +82,9 @@
         int offset;
         int shift;
 
+        // Channels left out of the sum, as the line took the mask in its cycle 0
+        bit [31:0] mask;
+
         bit [47:0] profile [256];
         bit [47:0] apod    [256];
 
@@ -127,6 +130,7 @@
             latency = line_latency;
             offset  = line_offset;
             shift   = line_shift;
+            mask    = '0;
             allow_jumps     = 0;
             next_depth      = 0;
             position_errors = 0;
@@ -297,8 +301,9 @@
                     x1 = sample(c, 4 * low_word[c] + (index & 3) + 1);
 
                 // Interpolate, weight and sum
-                y   = x0 * (16 - fraction) + x1 * fraction;
-                sum = sum + longint'(y) * longint'(weight);
+                y = x0 * (16 - fraction) + x1 * fraction;
+                if (!mask[c])
+                    sum = sum + longint'(y) * longint'(weight);
             end
 
             if (latency < 32)
diff -ruN a/tb/rxbf_tb.sv b/tb/rxbf_tb.sv
--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -39,6 +39,7 @@
     localparam bit [15:0] LINE_LATENCY         = 16'h0003;
     localparam bit [15:0] APERTURE_OFFSET      = 16'h0004;
     localparam bit [15:0] OUTPUT_SHIFT         = 16'h0005;
+    localparam bit [15:0] CHANNEL_MASK         = 16'h0006;
     localparam bit [15:0] STATUS               = 16'h0008;
     localparam bit [15:0] LINE_COUNT           = 16'h0009;
     localparam bit [15:0] ABORT_COUNT          = 16'h000A;
@@ -265,7 +266,7 @@
     // ========================================================================
 
     function automatic bit is_register(bit [15:0] address);
-        return address >= CONTROL && address <= OUTPUT_SHIFT;
+        return address >= CONTROL && address <= CHANNEL_MASK;
     endfunction
 
     function automatic bit is_table(bit [15:0] address);
@@ -273,7 +274,7 @@
     endfunction
 
     function automatic bit is_mapped(bit [15:0] address);
-        return address <= 16'h0005
+        return address <= CHANNEL_MASK
             || (address >= STATUS && address <= POSITION_ERROR_COUNT)
             || (address >= PROFILE_BASE && address <= PROFILE_BASE + 16'h01ff)
             || (address >= APOD_BASE && address <= APOD_BASE + 16'h01ff);
@@ -2285,17 +2286,21 @@
         power_on();
 
         // Reset values
-        for (int a = 1; a <= 5; a++)
+        for (int a = 1; a <= 6; a++)
             check_image(16'(a));
         check_status(0);
         check_counters(1);
 
         // Read-write registers keep only their own bits
-        for (int a = 1; a <= 5; a++)
+        for (int a = 1; a <= 6; a++)
             repeat (3) begin
                 write_reg(16'(a), $urandom);
                 check_image(16'(a));
             end
+        write_reg(CHANNEL_MASK, 32'hffff_ffff);
+        check_image(CHANNEL_MASK);
+        write_reg(CHANNEL_MASK, 32'h0);
+        check_image(CHANNEL_MASK);
         write_reg(CONTROL, 32'hffff_fffe);
         check_image(CONTROL);
         write_reg(CONTROL, 32'h0000_0003);
@@ -2311,13 +2316,13 @@
         end
 
         // Unmapped addresses
-        unmapped = {16'h0006, 16'h0007, 16'h000E, 16'h000F, 16'h0010, 16'h0FFF, 16'h1200,
+        unmapped = {16'h0007, 16'h000E, 16'h000F, 16'h0010, 16'h0FFF, 16'h1200,
                     16'h13FF, 16'h1FFF, 16'h2200, 16'h3000, 16'h8000, 16'hFFFF};
         foreach (unmapped[k]) begin
             write_reg(unmapped[k], $urandom);
             read_reg(unmapped[k], data);
         end
-        for (int a = 1; a <= 5; a++)
+        for (int a = 1; a <= 6; a++)
             check_image(16'(a));
 
         // Table entries, and the staging register that both tables share
@@ -2424,6 +2429,7 @@
         check_counters(0);
         write_reg(CONTROL, 32'h3);
         check_counters(1);
+        check_image(CHANNEL_MASK);
     endtask
 
     // ========================================================================
@@ -2858,6 +2864,179 @@
     endtask
 
     // ========================================================================
+    // Test: channel mask
+    // ========================================================================
+
+    int mask_latency = 40;
+    int mask_length  = 32;
+    int mask_shift   = 12;
+
+    function automatic bit [31:0] other_mask();
+        bit [31:0] mask;
+        do
+            mask = $urandom;
+        while (mask == image.register[CHANNEL_MASK]);
+        return mask;
+    endfunction
+
+    task automatic write_mask(bit [31:0] mask);
+        write_reg(CHANNEL_MASK, mask);
+        check_image(CHANNEL_MASK);
+    endtask
+
+    task automatic mask_line(int length);
+        set_line(length, mask_latency, $urandom_range(31, 0), mask_shift);
+        enable_lines();
+        start_line();
+        finish_line();
+    endtask
+
+    task automatic test_mask();
+        int        id;
+        int        gap;
+        bit        answered;
+        bit [31:0] kept;
+
+        ring_period = PROGRAMMING_RING_NS;
+        power_on();
+        check_image(CHANNEL_MASK);
+
+        // Weights of at least 1/8, so that every channel moves the sum
+        for (int p = 0; p < 32; p++) begin
+            image.make_profile(p, 1, 0, 0, 2, mask_latency - 18, 256, 0, step);
+            image.make_zones(p, 1, 0, 0, 4096, 65535);
+        end
+        program_entries(PROFILE, 1);
+        program_entries(APOD, 1);
+        set_line(mask_length, mask_latency, 0, mask_shift);
+        enable_lines();
+
+        // Random masks on successive lines. Each mask is written while the
+        // line before it runs, and the offset and length after it, so that a
+        // mask reaching a running line, or another register's write reaching
+        // the mask, changes the sums.
+        start_line();
+        for (int k = 0; k < 6; k++) begin
+            write_mask(other_mask());
+            write_reg(APERTURE_OFFSET, $urandom_range(31, 0));
+            write_reg(LINE_LENGTH, mask_length - 8 * (k % 2));
+            finish_line();
+            start_line();
+        end
+        finish_line();
+
+        // Each channel masked alone, then a few left alone
+        set_line(8, mask_latency, $urandom_range(31, 0), mask_shift);
+        for (int c = 0; c < 32; c++) begin
+            write_mask(32'd1 << c);
+            start_line();
+            finish_line();
+        end
+        for (int k = 0; k < 4; k++) begin
+            write_mask(~(32'd1 << $urandom_range(31, 0)));
+            start_line();
+            finish_line();
+        end
+
+        // Every channel masked. With no shift a single channel that leaks
+        // shows in the beam sample.
+        write_mask(32'hffff_ffff);
+        set_line(mask_length, mask_latency, $urandom_range(31, 0), 0);
+        start_line();
+        finish_line();
+
+        // A write between two outputs of a line, and a line start ignored
+        // while lines are disabled, leave the line its own mask
+        set_line(200, mask_latency, $urandom_range(31, 0), mask_shift);
+        write_mask(other_mask());
+        start_line();
+        while (line_model.next_depth < 20 * step)
+            @(negedge clk);
+        write_mask(other_mask());
+        write_reg(CONTROL, 32'h0);
+        start_line();
+        if (started_taken)
+            bench_fault("line start taken while disabled");
+        if (!line_running())
+            bench_fault("the line ended before the mask write");
+        finish_line();
+        enable_lines();
+        start_line();
+        finish_line();
+
+        // Aborts in every cycle of two output periods, each new line with a
+        // mask of its own
+        set_line(100, mask_latency, $urandom_range(31, 0), mask_shift);
+        start_line();
+        for (int k = 0; k < 2 * period + 2; k++) begin
+            write_mask(other_mask());
+            gap = output_time(mask_latency, step * $urandom_range(12, 2)) + k - 1;
+            start_line_at(line_begin + gap);
+        end
+        finish_line();
+        check_counters(0);
+
+        // Core reset: the mask reads 0 and the next line sums every channel
+        write_mask(other_mask());
+        pulse_reset(CORE, RESET_MIN_NS);
+        settle();
+        check_image(CHANNEL_MASK);
+        mask_line(mask_length);
+
+        // Write in the first ring cycle after a core reset. At this ring
+        // clock its last byte comes after the third ring edge past the
+        // release, so it must be done.
+        write_mask(other_mask());
+        rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        tx_hold = 1;
+        id = post_request(1, CHANNEL_MASK, other_mask());
+        release_resets(CORE, 1, 0);
+        wait_answer(id, answered);
+        if (!answered || requests[id].status != 8'h00)
+            fail("mask write in the first ring cycle after a core reset not done");
+        requests.delete(id);
+        settle();
+        check_image(CHANNEL_MASK);
+        mask_line(mask_length);
+
+        // Ring reset alone: the mask stays, and a line started in the first
+        // clk cycle after the release takes it
+        write_mask(other_mask());
+        kept       = image.register[CHANNEL_MASK];
+        ring_rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        release_resets(RING, 0, 1);
+        if (!started_taken)
+            fail("line start refused right after a ring reset");
+        finish_line();
+        settle();
+        check_reg(CHANNEL_MASK, kept);
+
+        // Write in the first ring cycle after a ring reset, and after both
+        // resets together. The node may take or ignore a frame that early.
+        // The driver books the frame as sent in the reset, because its first
+        // byte is driven just before the release, so the request is opened
+        // again to accept either outcome.
+        for (int which = RING; which <= BOTH; which++) begin
+            if ((which & CORE) != 0)
+                rst_n = 1'b0;
+            ring_rst_n = 1'b0;
+            #(RESET_MIN_NS);
+            tx_hold = 1;
+            id = post_request(1, CHANNEL_MASK, other_mask());
+            release_resets(which, 1, 0);
+            requests[id].dropped = 0;
+            wait_answer(id, answered);
+            requests.delete(id);
+            settle();
+            check_image(CHANNEL_MASK);
+            mask_line(mask_length);
+        end
+        check_counters(0);
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -2893,6 +3072,7 @@
                 "saturate":   test_saturate();
                 "priming":    test_priming();
                 "errorflag":  test_errorflag();
+                "mask":       test_mask();
                 default:      fail({"unknown test ", tests[k]});
             endcase
 
