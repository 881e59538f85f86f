// ----------------------------------------------------------------------------
// direct_hold.sv    Engine direct input held over each run
// ----------------------------------------------------------------------------

module direct_hold (
    input logic clk,
    input logic rst_n,
    input logic start,
    input logic direct,
    input logic done,
    input logic idle,
    input logic write_last
);

    localparam int SHOWN = 10;

    logic armed;
    logic active;
    logic held;
    int   runs;
    int   direct_runs;
    int   cut_runs;
    int   cycles;
    int   write_last_cycles;
    int   changes;

    function automatic string where(logic in_idle, logic in_write_last, logic in_done);
        if (in_done)
            return "done cycle";
        if (in_write_last)
            return "WRITE_LAST";
        if (in_idle)
            return "IDLE";
        return "LOAD to WRITE_B";
    endfunction

    // Counts and flags
    initial begin
        armed             = 1'b0;
        active            = 1'b0;
        held              = 1'b0;
        runs              = 0;
        direct_runs       = 0;
        cut_runs          = 0;
        cycles            = 0;
        write_last_cycles = 0;
        changes           = 0;
    end

    // A run begins at the edge where the engine, in IDLE, takes start and
    // branches on direct. It ends with the first cycle in which done is
    // high, which the engine shows once it is back in IDLE. A core reset
    // ends it early. Nothing is judged before the first reset, because a
    // random start can show an engine in a run that no request began.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed = 1'b1;
            if (active) begin
                cut_runs++;
            end
            active = 1'b0;
        end else if (armed) begin

            // Cycles after the start cycle
            if (active) begin
                cycles++;
                if (write_last) begin
                    write_last_cycles++;
                end
                if (direct != held) begin
                    changes++;
                    if (changes <= SHOWN) begin
                        $display("DIRECT-HOLD change at %.3f ns: direct %0b, %0b at the run's start, %s", $realtime,
                                 direct, held, where(idle, write_last, done));
                    end
                end
                if (done) begin
                    active = 1'b0;
                end
            end

            // Start cycle
            if (idle && start) begin
                active = 1'b1;
                held   = direct;
                runs++;
                if (direct) begin
                    direct_runs++;
                end
            end
        end
    end

    final begin
        $display("DIRECT-HOLD %m: %0d runs (%0d direct, %0d recoloring, %0d cut by reset), %0d cycles (%0d in WRITE_LAST)",
                 runs, direct_runs, runs - direct_runs, cut_runs, cycles, write_last_cycles);
        if (changes > 0) begin
            $display("DIRECT-HOLD FAIL: %0d changes in %0d runs, %0d cycles", changes, runs, cycles);
        end else if (runs == 0) begin
            $display("DIRECT-HOLD FAIL: no engine run seen");
        end else begin
            $display("DIRECT-HOLD PASS: %0d runs, %0d cycles", runs, cycles);
        end
    end

endmodule

bind recolor_engine direct_hold u_direct_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .direct     (direct),
    .done       (done),
    .idle       (state == IDLE),
    .write_last (state == WRITE_LAST)
);
