// ----------------------------------------------------------------------------
// sync_model.sv    Synchronizers with random one-cycle resolution delay
// ----------------------------------------------------------------------------

package sync_model_random;

    // FNV-1a over the instance path
    function automatic int unsigned path_hash(string path);
        int unsigned value;
        value = 32'h811C_9DC5;
        for (int k = 0; k < path.len(); k++)
            value = (value ^ int'(path[k])) * 32'h0100_0193;
        return value;
    endfunction

    // xorshift32
    function automatic int unsigned next_state(int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned first_state(int unsigned seed, string path);
        int unsigned state;
        state = path_hash(path) ^ (seed * 32'h9E37_79B9);
        if (state == 0)
            state = 32'h1234_5678;
        for (int k = 0; k < 8; k++)
            state = next_state(state);
        return state;
    endfunction

endpackage

// ============================================================================
// Two-stage synchronizer of levels
// ============================================================================

module sync_bit #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] held;

    // plusargs sync_model, sync_seed, sync_percent, sync_window_ps (0 for any age), sync_trace_from and
    // sync_trace_to (ns)
    int unsigned model_on = 1;
    int unsigned seed = 1;
    int unsigned percent = 50;
    int unsigned window_ps = 0;
    longint unsigned trace_from = 0;
    longint unsigned trace_to = 0;
    int unsigned random_state = 1;
    string path;

    // counts
    int unsigned changes = 0;
    int unsigned delays = 0;
    int unsigned dropped = 0;

    logic [WIDTH-1:0] d_seen = '0;
    realtime changed_at[WIDTH];

    initial begin
        void'($value$plusargs("sync_model=%d", model_on));
        void'($value$plusargs("sync_seed=%d", seed));
        void'($value$plusargs("sync_percent=%d", percent));
        void'($value$plusargs("sync_window_ps=%d", window_ps));
        void'($value$plusargs("sync_trace_from=%d", trace_from));
        void'($value$plusargs("sync_trace_to=%d", trace_to));
        path = $sformatf("%m");
        random_state = sync_model_random::first_state(seed, path);
        for (int b = 0; b < WIDTH; b++)
            changed_at[b] = 0.0;
    end

    // age of each input change, for the window and the trace
    always @(d) begin
        for (int b = 0; b < WIDTH; b++)
            if (d[b] !== d_seen[b])
                changed_at[b] = $realtime;
        d_seen = d;
    end

    always @(posedge clk or negedge rst_n) begin
        logic [WIDTH-1:0] take;
        logic [WIDTH-1:0] hold_next;
        realtime age;
        if (!rst_n) begin
            first_stage <= '0;
            q           <= '0;
            held        <= '0;
        end else begin
            take = d;
            hold_next = '0;
            // A first stage that samples a change can settle on the old value for one cycle. A change
            // held once is taken on the next edge, and a pulse that ended meanwhile is lost.
            for (int b = 0; b < WIDTH; b++) begin
                age = $realtime - changed_at[b];
                if (held[b]) begin
                    if (d[b] === first_stage[b])
                        dropped++;
                end else if (d[b] !== first_stage[b]) begin
                    changes++;
                    random_state = sync_model_random::next_state(random_state);
                    if (model_on != 0 && random_state % 100 < percent && (window_ps == 0 || age * 1000.0 < window_ps)) begin
                        take[b] = first_stage[b];
                        hold_next[b] = 1'b1;
                        delays++;
                        if ($realtime >= trace_from && $realtime <= trace_to)
                            $display("SYNC DELAY %0.3f ns %s bit %0d: %b held one cycle, input changed %0.3f ns before",
                                     $realtime, path, b, d[b], age);
                    end
                end
            end
            first_stage <= take;
            held        <= hold_next;
            q           <= first_stage;
        end
    end

    final begin
        string mode;
        mode = model_on != 0 ? "on" : "off";
        $display("SYNC %s changes %0d delayed %0d dropped %0d model %s seed %0d", path, changes, delays, dropped, mode,
                 seed);
    end

endmodule

// ============================================================================
// Reset synchronizer
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic second_stage;
    logic held;

    // plusargs as in sync_bit
    int unsigned model_on = 1;
    int unsigned seed = 1;
    int unsigned percent = 50;
    int unsigned window_ps = 0;
    longint unsigned trace_from = 0;
    longint unsigned trace_to = 0;
    int unsigned random_state = 1;
    string path;

    // counts
    int unsigned changes = 0;
    int unsigned delays = 0;

    realtime released_at = 0.0;

    initial begin
        void'($value$plusargs("sync_model=%d", model_on));
        void'($value$plusargs("sync_seed=%d", seed));
        void'($value$plusargs("sync_percent=%d", percent));
        void'($value$plusargs("sync_window_ps=%d", window_ps));
        void'($value$plusargs("sync_trace_from=%d", trace_from));
        void'($value$plusargs("sync_trace_to=%d", trace_to));
        path = $sformatf("%m");
        random_state = sync_model_random::first_state(seed, path);
    end

    always @(posedge rst_n_in)
        released_at = $realtime;

    always @(posedge clk or negedge rst_n_in) begin
        realtime age;
        if (!rst_n_in) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
            held         <= 1'b0;
        end else begin
            age = $realtime - released_at;
            if (!first_stage && !held) begin
                changes++;
                random_state = sync_model_random::next_state(random_state);
                if (model_on != 0 && random_state % 100 < percent && (window_ps == 0 || age * 1000.0 < window_ps)) begin
                    held <= 1'b1;
                    delays++;
                    if ($realtime >= trace_from && $realtime <= trace_to)
                        $display("SYNC DELAY %0.3f ns %s: release held one cycle, input rose %0.3f ns before",
                                 $realtime, path, age);
                end else begin
                    first_stage <= 1'b1;
                end
            end else begin
                first_stage <= 1'b1;
                held        <= 1'b0;
            end
            second_stage <= first_stage;
        end
    end

    // Scan test drives the domain reset from the pin
    assign rst_n_out = scan_mode ? rst_n_in : second_stage;

    final begin
        string mode;
        mode = model_on != 0 ? "on" : "off";
        $display("SYNC %s changes %0d delayed %0d dropped 0 model %s seed %0d", path, changes, delays, mode, seed);
    end

endmodule
