// ----------------------------------------------------------------------------
// tb_page_meeting_ports.sv    Meeting run as a port comparison top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_page_meeting_ports;

    tb_page_meeting u_meeting ();

    // Run verdict
    // The comparison needs the sequence run to its end on either RTL, so
    // the meetings themselves do not count here: the derivative shows them
    // by design.
    final begin
        if (u_meeting.cases > 0 && u_meeting.complete == u_meeting.cases && u_meeting.errors == 0
                && u_meeting.rewritten == u_meeting.cases
                && page_meeting::unknown_writes == 0 && page_meeting::unknown_reads == 0)
            $display("DIRECTED PASS");
        else
            $display("DIRECTED FAIL");
    end

endmodule
