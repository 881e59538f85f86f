// ----------------------------------------------------------------------------
// page_meeting.sv    Page macro access counts shared with the benches
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package page_meeting;

    localparam int MACROS = 3;

    // Two accesses of one address meet when their clock edges lie less
    // than window_ps apart. The bench sets it to its core_clk period.
    longint window_ps = 7272;

    // Accesses that the macro model performs, by macro and page
    int unsigned writes[MACROS][2];
    int unsigned reads[MACROS][2];
    int unsigned unknown_writes = 0;
    int unsigned unknown_reads  = 0;

    // Meetings by macro, those on one time step, and the closest pair of a
    // write and a read of one address since the last clear_nearest
    int unsigned meetings[MACROS];
    int unsigned exact_meetings = 0;
    longint      nearest_ps     = 64'h7fff_ffff_ffff_ffff;
    int          nearest_macro  = -1;
    logic [8:0]  nearest_addr   = 'x;

    // Port inputs as the model takes them at its next edge
    logic       a_write_next[MACROS];
    logic [8:0] a_addr_next[MACROS];
    logic       b_read_next[MACROS];
    logic [8:0] b_addr_next[MACROS];

    // Time of the last read edge of each macro
    realtime last_read[MACROS];

    function automatic int unsigned total_meetings();
        int unsigned sum = 0;
        for (int macro = 0; macro < MACROS; macro++)
            sum += meetings[macro];
        return sum;
    endfunction

    function automatic int unsigned total_writes(int page);
        int unsigned sum = 0;
        for (int macro = 0; macro < MACROS; macro++)
            sum += writes[macro][page];
        return sum;
    endfunction

    function automatic int unsigned total_reads(int page);
        int unsigned sum = 0;
        for (int macro = 0; macro < MACROS; macro++)
            sum += reads[macro][page];
        return sum;
    endfunction

    function automatic void clear_nearest();
        nearest_ps    = 64'h7fff_ffff_ffff_ffff;
        nearest_macro = -1;
        nearest_addr  = 'x;
    endfunction

endpackage
