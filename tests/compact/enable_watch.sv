// ----------------------------------------------------------------------------
// enable_watch.sv    Flip cycle state shared by the compact enable checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package enable_watch;

    // Flip cycles found from flip_due, and the fab edge that starts the last
    int unsigned flip_cycles = 0;
    realtime     flip_edge   = -1.0;

endpackage
