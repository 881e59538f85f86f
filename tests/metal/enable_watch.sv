// ----------------------------------------------------------------------------
// enable_watch.sv    Flip cycle state shared by the enable checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package enable_watch;

    // Flip cycles found at the page macro pins
    int unsigned flip_cycles = 0;
    realtime     flip_edge   = -1.0;

    // Count from the RTL's flip_now, left at -1 where it is not bound, and
    // the fab edge number that starts each flip_now cycle
    int          flip_now_cycles   = -1;
    int          flip_now_triggers = -1;
    int unsigned flip_now_edges[$];

endpackage
