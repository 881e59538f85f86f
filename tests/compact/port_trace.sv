// ----------------------------------------------------------------------------
// port_trace.sv    Output ports of isaba_xcs sampled per clock edge
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module port_trace (
    input logic        core_clk,
    input logic        fab_clk,
    input logic        ring_clk,
    input logic        req_ready,
    input logic        req_done_valid,
    input logic [5:0]  req_done_tag,
    input logic [2:0]  req_done_status,
    input logic [7:0]  req_done_slot,
    input logic [7:0]  req_done_alt,
    input logic        cmd_valid,
    input logic [31:0] cmd_data,
    input logic [95:0] fab_map,
    input logic        fab_page,
    input logic [7:0]  ring_out_data,
    input logic        ring_out_frame,
    input logic [7:0]  scan_out
);

    localparam int CORE_PORTS = 9;
    localparam int FAB_PORTS  = 3;
    localparam int RING_PORTS = 3;

    // Each port is sampled at every rising edge of its own clock, before the
    // edge's updates, as a register on that clock would take it. Only
    // changes are written, each with the edge number of its domain, and the
    // closing line gives the edge counts, so a trace without it was cut off.
    int     file = 0;
    longint core_edges = 0;
    longint fab_edges  = 0;
    longint ring_edges = 0;

    string core_name[CORE_PORTS] = '{
        "req_ready", "req_done_valid", "req_done_tag", "req_done_status", "req_done_slot",
        "req_done_alt", "cmd_valid", "cmd_data", "scan_out[5:0]"
    };
    string fab_name[FAB_PORTS]   = '{"fab_map", "fab_page", "scan_out[6]"};
    string ring_name[RING_PORTS] = '{"ring_out_data", "ring_out_frame", "scan_out[7]"};

    string core_last[CORE_PORTS];
    string fab_last[FAB_PORTS];
    string ring_last[RING_PORTS];

    initial begin
        string name;
        if ($value$plusargs("port_trace=%s", name))
            file = $fopen(name, "w");
        if (file == 0)
            $fatal(1, "PORT TRACE: no file from +port_trace=FILE");
        $fdisplay(file, "TRACE isaba_xcs core %0d fab %0d ring %0d", CORE_PORTS, FAB_PORTS, RING_PORTS);
    end

    function automatic void record(string domain, longint number, string name, ref string last, input string value);
        if (number == 1 || value != last)
            $fdisplay(file, "%s %0d %0d %s %s", domain, number, longint'($realtime * 1000.0), name, value);
        last = value;
    endfunction

    // ========================================================================
    // Sampling
    // ========================================================================

    always @(posedge core_clk) begin
        string value[CORE_PORTS];
        core_edges++;
        value = '{
            $sformatf("%h", req_ready), $sformatf("%h", req_done_valid), $sformatf("%h", req_done_tag),
            $sformatf("%h", req_done_status), $sformatf("%h", req_done_slot), $sformatf("%h", req_done_alt),
            $sformatf("%h", cmd_valid), $sformatf("%h", cmd_data), $sformatf("%h", scan_out[5:0])
        };
        for (int k = 0; k < CORE_PORTS; k++)
            record("core", core_edges, core_name[k], core_last[k], value[k]);
    end

    always @(posedge fab_clk) begin
        string value[FAB_PORTS];
        fab_edges++;
        value = '{$sformatf("%h", fab_map), $sformatf("%h", fab_page), $sformatf("%h", scan_out[6])};
        for (int k = 0; k < FAB_PORTS; k++)
            record("fab", fab_edges, fab_name[k], fab_last[k], value[k]);
    end

    always @(posedge ring_clk) begin
        string value[RING_PORTS];
        ring_edges++;
        value = '{$sformatf("%h", ring_out_data), $sformatf("%h", ring_out_frame), $sformatf("%h", scan_out[7])};
        for (int k = 0; k < RING_PORTS; k++)
            record("ring", ring_edges, ring_name[k], ring_last[k], value[k]);
    end

    // ========================================================================
    // Closing line
    // ========================================================================

    final begin
        if (file != 0) begin
            $fdisplay(file, "END core %0d fab %0d ring %0d time %0d", core_edges, fab_edges, ring_edges,
                      longint'($realtime * 1000.0));
            $fclose(file);
        end
    end

endmodule
