// ============================================================================
// rxbf_image.sv : register and table image, and valid line programs
// ============================================================================

`timescale 1ns/1ps

package rxbf_image_pkg;

    import rxbf_model_pkg::*;

    localparam bit [15:0] CONTROL         = 16'h0001;
    localparam bit [15:0] LINE_LENGTH     = 16'h0002;
    localparam bit [15:0] LINE_LATENCY    = 16'h0003;
    localparam bit [15:0] APERTURE_OFFSET = 16'h0004;
    localparam bit [15:0] OUTPUT_SHIFT    = 16'h0005;

    localparam int PROFILE = 0;
    localparam int APOD    = 1;

    localparam int SLOPE_MAX = (1 << 20) - 1;

    function automatic bit [31:0] register_mask(bit [15:0] address);
        case (address)
            CONTROL:         return 32'h0000_0001;
            LINE_LENGTH:     return 32'h0000_1fff;
            LINE_LATENCY:    return 32'h0000_00ff;
            APERTURE_OFFSET: return 32'h0000_001f;
            OUTPUT_SHIFT:    return 32'h0000_001f;
            default:         return 32'h0;
        endcase
    endfunction

    // STATUS word from the line state and the two error counts
    function automatic bit [31:0] status_word(bit active, int valid_errors,
                                              int position_errors);
        bit error;
        error = valid_errors != 0 || position_errors != 0;
        return {30'd0, error, active};
    endfunction

    // ========================================================================
    // What the design holds, as far as the bench knows it. A value that a
    // reset left open is either the old or the new one until it is read.
    // ========================================================================

    class rxbf_image;

        bit [31:0] register             [1:5];
        bit [31:0] register_alternative [1:5];
        bit        register_open        [1:5];

        bit [47:0] entry             [2][256];
        bit [47:0] entry_alternative [2][256];
        bit        entry_open        [2][256];
        bit        entry_written     [2][256];

        bit [31:0] staging;
        bit [31:0] staging_prior;
        bit        staging_known;
        bit        staging_prior_known;

        function new();
            reset_registers();
            foreach (entry[t, e]) begin
                entry[t][e]         = '0;
                entry_open[t][e]    = 0;
                entry_written[t][e] = 0;
            end
            staging_known       = 0;
            staging_prior_known = 0;
        endfunction

        // --------------------------------------------------------------------
        // Registers
        // --------------------------------------------------------------------

        function void reset_registers();
            for (int a = 1; a <= 5; a++) begin
                register[a]      = (a == LINE_LATENCY) ? 32'd64 : 32'd0;
                register_open[a] = 0;
            end
        endfunction

        function void core_reset();
            reset_registers();
            staging_prior       = staging;
            staging_prior_known = staging_known;
            staging_known       = 0;
        endfunction

        function void write_register(bit [15:0] address, bit [31:0] data);
            register[address]      = data & register_mask(address);
            register_open[address] = 0;
        endfunction

        function void open_register(bit [15:0] address, bit [31:0] data);
            if ((data & register_mask(address)) == register[address])
                return;
            register_alternative[address] = data & register_mask(address);
            register_open[address]        = 1;
        endfunction

        function bit registers_open();
            for (int a = 2; a <= 5; a++)
                if (register_open[a])
                    return 1;
            return 0;
        endfunction

        // Compares a read and settles an open value; empty when it matches
        function string check_register(bit [15:0] address, bit [31:0] data);
            string text;
            text = "";
            if (register_open[address]) begin
                if (data !== register[address] && data !== register_alternative[address])
                    text = $sformatf("register %h reads %h, expected %h or %h", address, data,
                                     register[address], register_alternative[address]);
                register[address]      = data;
                register_open[address] = 0;
            end
            else if (data !== register[address])
                text = $sformatf("register %h reads %h, expected %h", address, data,
                                 register[address]);
            return text;
        endfunction

        // --------------------------------------------------------------------
        // Tables
        // --------------------------------------------------------------------

        function void set_entry(int which, int index, bit [47:0] value);
            entry[which][index]         = value;
            entry_open[which][index]    = 0;
            entry_written[which][index] = 1;
        endfunction

        function void open_entry(int which, int index, bit [47:0] alternative);
            if (entry_written[which][index] && entry[which][index] == alternative)
                return;
            entry_alternative[which][index] = alternative;
            entry_open[which][index]        = 1;
        endfunction

        function void forget_entry(int which, int index);
            entry_open[which][index]    = 0;
            entry_written[which][index] = 0;
        endfunction

        function string check_entry(int which, int index, bit [47:0] value);
            string text;
            text = "";

            // An entry never written before holds whatever the macro powered up with
            if (entry_open[which][index]) begin
                if (entry_written[which][index] && value !== entry[which][index]
                    && value !== entry_alternative[which][index])
                    text = $sformatf("table %0d entry %0d reads %h, expected %h or %h", which,
                                     index, value, entry[which][index],
                                     entry_alternative[which][index]);
                set_entry(which, index, value);
            end
            else if (entry_written[which][index] && value !== entry[which][index])
                text = $sformatf("table %0d entry %0d reads %h, expected %h", which, index,
                                 value, entry[which][index]);
            return text;
        endfunction

        // Model of a line that starts with the present registers and tables
        function rxbf_line_model new_line(int step);
            rxbf_line_model model;
            bit             unknown [2][256];
            model = new(step, int'(register[LINE_LENGTH]), int'(register[LINE_LATENCY]),
                        int'(register[APERTURE_OFFSET]), int'(register[OUTPUT_SHIFT]));
            model.load_tables(entry[PROFILE], entry[APOD]);
            foreach (unknown[t, e])
                unknown[t][e] = entry_open[t][e] || !entry_written[t][e];
            model.mark_unknown(unknown[PROFILE], unknown[APOD]);
            return model;
        endfunction

        // --------------------------------------------------------------------
        // Programs
        // --------------------------------------------------------------------

        // Profile of one aperture position. Every segment start continues the
        // delay of the segment before it, and every slope keeps the whole
        // delay inside [low, high] for as long as the segment is used.
        function void make_profile(int position, int segments, int min_length,
                                   int max_length, int low, int high, int horizon,
                                   bit steep, int step);
            longint delay;
            int     depth;
            int     segment_end;
            int     start;
            int     whole;
            int     length;
            int     used;
            int     slope;
            int     room;
            longint limit;
            bit     rising;

            start       = ($urandom_range(high - 2, low + 2) << 6) | $urandom_range(63, 0);
            depth       = 0;
            segment_end = 0;

            for (int j = 0; j < segments; j++) begin
                length = (j == segments - 1) ? 8191 : $urandom_range(max_length, min_length);
                used   = (j == segments - 1) ? horizon - depth : segment_end + length - depth;
                if (used < 1)
                    used = 1;
                whole  = start >> 6;

                case ($urandom_range(7, 0))
                    0, 1:    slope = SLOPE_MAX;
                    2:       slope = 1 << 20;
                    3:       slope = $urandom_range(1 << 19, 1 << 16);
                    4:       slope = $urandom_range(1 << 14, 1);
                    5:       slope = 0;
                    default: slope = $urandom_range(SLOPE_MAX, 1);
                endcase
                if (!steep)
                    slope = slope / 16;

                rising = (high - whole) > (whole - low);
                if ($urandom_range(3, 0) == 0 && (rising ? whole - low : high - whole) > used + 2)
                    rising = !rising;
                room  = rising ? high - whole - 1 : whole - low - 1;
                if (room < 0)
                    room = 0;
                limit = (longint'(room) << 20) / used;
                if (longint'(slope) > limit)
                    slope = int'(limit);
                if (rising && slope > SLOPE_MAX)
                    slope = SLOPE_MAX;
                if (!rising)
                    slope = -slope;

                set_entry(PROFILE, 8 * position + j, profile_entry(length, slope, start));

                // Delay at the last output of the segment gives the next start
                segment_end += length;
                delay = longint'(start) << 14;
                for (int n = depth + step; n < segment_end && n < horizon + step; n += step)
                    delay = (delay + longint'(slope) * step) & 64'hfffffff;
                start = int'(((delay + longint'(slope) * step) & 64'hfffffff) >> 14);
                depth = ((segment_end + step - 1) / step) * step;
            end
        endfunction

        function void make_zones(int position, int zones, int min_length, int max_length,
                                 int min_weight, int max_weight);
            int zone_end;
            zone_end = 0;
            for (int z = 0; z < zones; z++) begin
                zone_end = (z == zones - 1) ? 8191
                                            : zone_end + $urandom_range(max_length, min_length);
                if (zone_end > 8191)
                    zone_end = 8191;
                set_entry(APOD, 8 * position + z,
                          apod_entry(zone_end, $urandom_range(19'h7ffff, 0),
                                     $urandom_range(max_weight, min_weight)));
            end
        endfunction

    endclass

endpackage
