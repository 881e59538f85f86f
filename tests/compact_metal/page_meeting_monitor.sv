// ----------------------------------------------------------------------------
// page_meeting_monitor.sv    Both ports of a page macro on one address
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The inputs are the port signals after the macro model's BIST multiplexer,
// so that every count is an access that the model performs: a write is
// MEN and WEN high at a rising A clock, a read MEN and REN high at a
// rising B clock. A write and a read of one address meet when their edges
// lie less than page_meeting::window_ps apart, in either order. Each pair
// is counted once, at the later of its two edges.
module page_meeting_monitor (
    input logic [2:0]  a_clk,
    input logic [2:0]  a_enable,
    input logic [2:0]  a_write,
    input logic [26:0] a_addr,
    input logic [2:0]  b_clk,
    input logic [2:0]  b_enable,
    input logic [2:0]  b_read,
    input logic [26:0] b_addr
);

    localparam int MACROS = page_meeting::MACROS;
    localparam int SHOWN  = 12;
    localparam longint NEVER = -64'sd1_000_000_000_000;

    string macro_name[MACROS] = '{"u_page_0", "u_page_1", "u_page_2"};

    int unsigned shown = 0;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic longint magnitude(longint value);
        return value < 0 ? -value : value;
    endfunction

    // dt_ps is the write edge less the read edge
    function automatic void pair(int macro, logic [8:0] address, longint dt_ps, string order);
        if (magnitude(dt_ps) < magnitude(page_meeting::nearest_ps)) begin
            page_meeting::nearest_ps    = dt_ps;
            page_meeting::nearest_macro = macro;
            page_meeting::nearest_addr  = address;
        end
        if (magnitude(dt_ps) < page_meeting::window_ps) begin
            page_meeting::meetings[macro]++;
            if (dt_ps == 0)
                page_meeting::exact_meetings++;
            shown++;
            if (shown <= SHOWN)
                $display("MEETING %s address 0x%03h at %0.3f ns: %s, write edge %0.3f ns from the read edge",
                         macro_name[macro], address, $realtime, order, real'(dt_ps) / 1000.0);
        end
    endfunction

    initial begin
        for (int macro = 0; macro < MACROS; macro++) begin
            page_meeting::meetings[macro]  = 0;
            page_meeting::last_read[macro] = -1.0;
            for (int page = 0; page < 2; page++) begin
                page_meeting::writes[macro][page] = 0;
                page_meeting::reads[macro][page]  = 0;
            end
        end
    end

    for (genvar m = 0; m < MACROS; m++) begin : macro

        longint write_ps[512];
        longint read_ps[512];

        initial begin
            for (int address = 0; address < 512; address++) begin
                write_ps[address] = NEVER;
                read_ps[address]  = NEVER;
            end
        end

        // Inputs for the next edge
        always @* begin
            page_meeting::a_write_next[m] = a_enable[m] & a_write[m];
            page_meeting::a_addr_next[m]  = a_addr[9*m +: 9];
            page_meeting::b_read_next[m]  = b_enable[m] & b_read[m];
            page_meeting::b_addr_next[m]  = b_addr[9*m +: 9];
        end

        // Port A writes
        always @(posedge a_clk[m]) begin
            logic [8:0] address;
            address = a_addr[9*m +: 9];
            if (a_enable[m] === 1'b1 && a_write[m] === 1'b1) begin
                if ($isunknown(address)) begin
                    page_meeting::unknown_writes++;
                end else begin
                    page_meeting::writes[m][address[8]]++;
                    if (read_ps[address] != NEVER)
                        pair(m, address, now_ps() - read_ps[address], "write after read");
                    write_ps[address] = now_ps();
                end
            end
        end

        // Port B reads
        always @(posedge b_clk[m]) begin
            logic [8:0] address;
            address = b_addr[9*m +: 9];
            if (b_enable[m] === 1'b1 && b_read[m] === 1'b1) begin
                page_meeting::last_read[m] = $realtime;
                if ($isunknown(address)) begin
                    page_meeting::unknown_reads++;
                end else begin
                    page_meeting::reads[m][address[8]]++;
                    if (write_ps[address] != NEVER)
                        pair(m, address, write_ps[address] - now_ps(), "read after write");
                    read_ps[address] = now_ps();
                end
            end
        end

    end

endmodule
