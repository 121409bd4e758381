// ============================================================================
// rxbf_model.sv : bit-exact reference model of one beam line
// ============================================================================

`timescale 1ns/1ps

package rxbf_model_pkg;

    localparam int CHANNELS = 32;
    localparam int K        = 16;

    // Shortest segment or zone in samples of depth, at either lane count
    localparam int SHORTEST_SEGMENT = 12;

    // ------------------------------------------------------------------------
    // Table entry fields
    // ------------------------------------------------------------------------

    function automatic bit [47:0] profile_entry(int unsigned length, int slope,
                                                int unsigned start);
        bit [47:0] entry;
        entry[47:35] = length[12:0];
        entry[34:14] = slope[20:0];
        entry[13:0]  = start[13:0];
        return entry;
    endfunction

    function automatic bit [47:0] apod_entry(int unsigned zone_end,
                                             int unsigned reserved,
                                             int unsigned weight);
        bit [47:0] entry;
        entry[47:35] = zone_end[12:0];
        entry[34:16] = reserved[18:0];
        entry[15:0]  = weight[15:0];
        return entry;
    endfunction

    function automatic int entry_length(bit [47:0] entry);
        return int'(entry[47:35]);
    endfunction

    function automatic int entry_slope(bit [47:0] entry);
        return int'($signed(entry[34:14]));
    endfunction

    function automatic int entry_start(bit [47:0] entry);
        return int'(entry[13:0]);
    endfunction

    function automatic int entry_weight(bit [47:0] entry);
        return int'(entry[15:0]);
    endfunction

    // Output time of depth n, in cycles from the line-start cycle
    function automatic int output_time(int latency, int depth);
        return 4 * (latency + depth) + K;
    endfunction

    // Channel sum to beam sample
    function automatic int round_and_saturate(longint sum, int shift);
        longint rounded;
        if (shift == 0)
            rounded = sum;
        else
            rounded = (sum + (longint'(1) <<< (shift - 1))) >>> shift;
        if (rounded > longint'(8388607))
            return 8388607;
        if (rounded < -longint'(8388608))
            return -8388608;
        return int'(rounded);
    endfunction

    // ========================================================================
    // One line: parameters, tables and samples taken at its start
    // ========================================================================

    class rxbf_line_model;

        int step;
        int length;
        int latency;
        int offset;
        int shift;

        bit [47:0] profile [256];
        bit [47:0] apod    [256];

        // Entries whose contents the bench does not know
        bit profile_unknown [256];
        bit apod_unknown    [256];

        // Position jumps are defined by the cache rule, so a test may ask for them
        bit allow_jumps;

        shortint history [CHANNELS][$];

        // Focus delay state
        int        segment     [CHANNELS];
        bit [27:0] delay       [CHANNELS];
        bit [13:0] segment_end [CHANNELS];
        int        segment_from[CHANNELS];

        // Apodization state
        int        zone      [CHANNELS];
        bit [12:0] zone_end  [CHANNELS];
        int        zone_from [CHANNELS];

        // Window cache, as word indices of the line
        int cached_word [CHANNELS];
        int low_word    [CHANNELS];
        int high_word   [CHANNELS];
        int position    [CHANNELS];

        int    next_depth;
        int    position_errors;
        int    min_delay;
        int    max_delay;
        string fault;

        // Word changes by channel and by output phase in the 4-output frame
        int word_changes [CHANNELS][4];

        function new(int line_step, int line_length, int line_latency,
                     int line_offset, int line_shift);
            step    = line_step;
            length  = line_length;
            latency = line_latency;
            offset  = line_offset;
            shift   = line_shift;
            allow_jumps     = 0;
            next_depth      = 0;
            position_errors = 0;
            min_delay       = 255;
            max_delay       = 0;
            fault           = "";
            foreach (word_changes[c, phase])
                word_changes[c][phase] = 0;
        endfunction

        function void load_tables(bit [47:0] profile_table [256],
                                  bit [47:0] apod_table [256]);
            profile = profile_table;
            apod    = apod_table;
            foreach (profile_unknown[e]) begin
                profile_unknown[e] = 0;
                apod_unknown[e]    = 0;
            end
        endfunction

        function void mark_unknown(bit profile_entries [256], bit apod_entries [256]);
            foreach (profile_unknown[e]) begin
                profile_unknown[e] = profile_entries[e];
                apod_unknown[e]    = apod_entries[e];
            end
        endfunction

        // Sample of one expected cycle; a missing sample counts as 0
        function void add_sample(bit [383:0] data, bit present);
            for (int c = 0; c < CHANNELS; c++)
                history[c].push_back(present ? shortint'($signed(data[12*c +: 12])) : 16'sd0);
        endfunction

        function int samples_taken();
            return history[0].size();
        endfunction

        function bit done();
            return next_depth >= length;
        endfunction

        function int next_time();
            return output_time(latency, next_depth);
        endfunction

        function void note_fault(string text);
            if (fault == "")
                fault = text;
        endfunction

        function int sample(int c, int index);
            if (index < 0 || index >= history[c].size()) begin
                note_fault($sformatf("channel %0d reads sample %0d, %0d taken",
                                     c, index, history[c].size()));
                return 0;
            end
            return int'(history[c][index]);
        endfunction

        // --------------------------------------------------------------------
        // Next output of the line, in depth order
        // --------------------------------------------------------------------

        function void next_output(output int depth, output int value, output longint sum);
            bit first;
            int n;

            n     = next_depth;
            first = (n == 0);
            sum   = 0;

            for (int c = 0; c < CHANNELS; c++) begin
                int        p;
                bit [47:0] entry;
                int        weight;
                int        whole;
                int        fraction;
                int        index;
                int        word;
                int        x0;
                int        x1;
                int        y;

                p = (c - offset) & 31;

                // Focus delay
                if (first) begin
                    entry           = profile[8 * p];
                    segment[c]      = 0;
                    delay[c]        = 28'(entry_start(entry)) << 14;
                    segment_end[c]  = 14'(entry_length(entry));
                    segment_from[c] = 0;
                end
                else if (segment[c] < 7 && n >= int'(segment_end[c])) begin
                    segment[c]++;
                    entry          = profile[8 * p + segment[c]];
                    delay[c]       = 28'(entry_start(entry)) << 14;
                    segment_end[c] = segment_end[c] + 14'(entry_length(entry));
                    if (n - segment_from[c] < SHORTEST_SEGMENT)
                        note_fault($sformatf("channel %0d segment %0d begins %0d samples after the last",
                                             c, segment[c], n - segment_from[c]));
                    segment_from[c] = n;
                end
                else begin
                    entry    = profile[8 * p + segment[c]];
                    delay[c] = delay[c] + 28'(longint'(entry_slope(entry)) * step);
                end

                // Apodization
                if (first) begin
                    zone[c]      = 0;
                    zone_end[c]  = apod[8 * p][47:35];
                    zone_from[c] = 0;
                end
                else if (zone[c] < 7 && n >= int'(zone_end[c])) begin
                    zone[c]++;
                    zone_end[c] = apod[8 * p + zone[c]][47:35];
                    if (n - zone_from[c] < SHORTEST_SEGMENT)
                        note_fault($sformatf("channel %0d zone %0d begins %0d samples after the last",
                                             c, zone[c], n - zone_from[c]));
                    zone_from[c] = n;
                end
                weight = entry_weight(apod[8 * p + zone[c]]);
                if (profile_unknown[8 * p + segment[c]])
                    note_fault($sformatf("channel %0d uses profile entry %0d of unknown contents",
                                         c, 8 * p + segment[c]));
                if (apod_unknown[8 * p + zone[c]])
                    note_fault($sformatf("channel %0d uses apodization entry %0d of unknown contents",
                                         c, 8 * p + zone[c]));

                // Read position
                whole    = int'(delay[c][27:20]);
                fraction = int'(delay[c][19:16]);
                index    = (n + whole) & 32'h3fff;
                word     = index >> 2;
                if (whole < min_delay)
                    min_delay = whole;
                if (whole > max_delay)
                    max_delay = whole;
                if (latency < whole + 16 || latency > whole + 240)
                    note_fault($sformatf("channel %0d delay %0d outside the window of latency %0d",
                                         c, whole, latency));
                if (!first && !allow_jumps
                    && (index - position[c] < 0 || index - position[c] > 2 * step))
                    note_fault($sformatf("channel %0d read position moves by %0d at depth %0d",
                                         c, index - position[c], n));
                position[c] = index;

                // Window cache
                if (first) begin
                    low_word[c]    = word;
                    high_word[c]   = word + 1;
                    cached_word[c] = word;
                end
                else if (word != cached_word[c]) begin
                    if (word != cached_word[c] + 1)
                        position_errors++;
                    word_changes[c][(n / step) % 4]++;
                    low_word[c]    = high_word[c];
                    high_word[c]   = word + 1;
                    cached_word[c] = word;
                end

                x0 = sample(c, 4 * low_word[c] + (index & 3));
                if ((index & 3) == 3)
                    x1 = sample(c, 4 * high_word[c]);
                else
                    x1 = sample(c, 4 * low_word[c] + (index & 3) + 1);

                // Interpolate, weight and sum
                y   = x0 * (16 - fraction) + x1 * fraction;
                sum = sum + longint'(y) * longint'(weight);
            end

            if (latency < 32)
                note_fault($sformatf("latency %0d below 32", latency));

            depth      = n;
            value      = round_and_saturate(sum, shift);
            next_depth = n + step;
        endfunction

        // --------------------------------------------------------------------
        // Window reads issued in a span of line cycles
        // --------------------------------------------------------------------

        // The read of output n for the channel in phase phi is at the macro in
        // cycle T(n) - 10 - C + phi, and the first output's low word is read
        // one output period earlier. A later output reads where its word
        // index changes, as the cache rule says.
        function int reads_between(int first_cycle, int last_cycle);
            int periods;
            int reads;

            periods = 4 * step;
            reads   = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                int        p;
                int        segment_now;
                bit [27:0] delay_now;
                bit [13:0] end_now;
                bit [47:0] entry;
                int        word;
                int        last_word;
                int        cycle;

                p           = (c - offset) & 31;
                segment_now = 0;
                delay_now   = 0;
                end_now     = 0;
                last_word   = -1;
                for (int n = 0; n < length; n += step) begin
                    cycle = output_time(latency, n) - 10 - periods + c % periods;
                    if (cycle - periods > last_cycle)
                        break;

                    if (n == 0) begin
                        entry     = profile[8 * p];
                        delay_now = 28'(entry_start(entry)) << 14;
                        end_now   = 14'(entry_length(entry));
                    end
                    else if (segment_now < 7 && n >= int'(end_now)) begin
                        segment_now++;
                        entry     = profile[8 * p + segment_now];
                        delay_now = 28'(entry_start(entry)) << 14;
                        end_now   = end_now + 14'(entry_length(entry));
                    end
                    else begin
                        entry     = profile[8 * p + segment_now];
                        delay_now = delay_now + 28'(longint'(entry_slope(entry)) * step);
                    end
                    word = ((n + int'(delay_now[27:20])) & 32'h3fff) >> 2;

                    if (n == 0 && cycle - periods >= first_cycle && cycle - periods <= last_cycle)
                        reads++;
                    if ((n == 0 || word != last_word) && cycle >= first_cycle && cycle <= last_cycle)
                        reads++;
                    last_word = word;
                end
            end
            return reads;
        endfunction

    endclass

endpackage
