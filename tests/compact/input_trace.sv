// ----------------------------------------------------------------------------
// input_trace.sv    Input ports of isaba_xcs recorded on every change
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module input_trace (
    input logic        core_clk,
    input logic        fab_clk,
    input logic        ring_clk,
    input logic        core_rst_n,
    input logic        fab_rst_n,
    input logic        ring_rst_n,
    input logic        req_valid,
    input logic [31:0] req_data,
    input logic        cmd_ready,
    input logic [7:0]  fab_slot,
    input logic        fab_mfp,
    input logic [7:0]  ring_in_data,
    input logic        ring_in_frame,
    input logic        scan_en,
    input logic        scan_mode,
    input logic [7:0]  scan_in
);

    localparam int INPUTS = 16;

    string name[INPUTS] = '{
        "core_clk", "fab_clk", "ring_clk", "core_rst_n", "fab_rst_n", "ring_rst_n", "req_valid", "req_data",
        "cmd_ready", "fab_slot", "fab_mfp", "ring_in_data", "ring_in_frame", "scan_en", "scan_mode", "scan_in"
    };
    string last[INPUTS];
    int    file = 0;

    // Changes are written in the order in which they happen, with their time
    // in ps, so that a replay applies them in the same order. One process
    // takes every change, so none falls between two waits.
    function automatic void write_changes();
        string value[INPUTS];
        value = '{
            $sformatf("%h", core_clk), $sformatf("%h", fab_clk), $sformatf("%h", ring_clk),
            $sformatf("%h", core_rst_n), $sformatf("%h", fab_rst_n), $sformatf("%h", ring_rst_n),
            $sformatf("%h", req_valid), $sformatf("%h", req_data), $sformatf("%h", cmd_ready),
            $sformatf("%h", fab_slot), $sformatf("%h", fab_mfp), $sformatf("%h", ring_in_data),
            $sformatf("%h", ring_in_frame), $sformatf("%h", scan_en), $sformatf("%h", scan_mode),
            $sformatf("%h", scan_in)
        };
        for (int k = 0; k < INPUTS; k++) begin
            if (value[k] != last[k])
                $fdisplay(file, "%0d %s %s", longint'($realtime * 1000.0), name[k], value[k]);
            last[k] = value[k];
        end
    endfunction

    initial begin
        string file_name;
        if ($value$plusargs("input_trace=%s", file_name))
            file = $fopen(file_name, "w");
        if (file == 0)
            $fatal(1, "INPUT TRACE: no file from +input_trace=FILE");
        foreach (last[k])
            last[k] = "none";
        forever begin
            write_changes();
            @(core_clk or fab_clk or ring_clk or core_rst_n or fab_rst_n or ring_rst_n or req_valid or req_data or
              cmd_ready or fab_slot or fab_mfp or ring_in_data or ring_in_frame or scan_en or scan_mode or scan_in);
        end
    end

    final begin
        if (file != 0) begin
            $fdisplay(file, "%0d END", longint'($realtime * 1000.0));
            $fclose(file);
        end
    end

endmodule
