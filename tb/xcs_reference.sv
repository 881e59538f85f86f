// ----------------------------------------------------------------------------
// xcs_reference.sv    Testbench reference of the slot scheduler
// ----------------------------------------------------------------------------

package xcs_reference;

    localparam int PORTS = 16;
    localparam int SLOTS = 252;
    localparam int ADDRESSES = 256;

    localparam bit [2:0] STATUS_OK = 3'd0;
    localparam bit [2:0] STATUS_NO_SLOT = 3'd1;
    localparam bit [2:0] STATUS_NOT_FOUND = 3'd2;
    localparam bit [2:0] STATUS_BAD_REQUEST = 3'd3;
    localparam bit [2:0] STATUS_FLIP_TIMEOUT = 3'd4;

    // request words

    function automatic bit [31:0] add_word(int input_port, int output_port, int input_timeslot,
                                           int output_timeslot, int tag);
        bit [31:0] word;
        word[31:30] = 2'b01;
        word[29:26] = input_port[3:0];
        word[25:22] = output_port[3:0];
        word[21:14] = input_timeslot[7:0];
        word[13:6] = output_timeslot[7:0];
        word[5:0] = tag[5:0];
        return word;
    endfunction

    function automatic bit [31:0] delete_word(int input_port, int output_port, int slot, int tag);
        bit [31:0] word;
        word[31:30] = 2'b10;
        word[29:26] = input_port[3:0];
        word[25:22] = output_port[3:0];
        word[21:14] = slot[7:0];
        word[5:0] = tag[5:0];
        return word;
    endfunction

    function automatic bit [31:0] commit_word(int tag);
        bit [31:0] word;
        word[31:30] = 2'b11;
        word[5:0] = tag[5:0];
        return word;
    endfunction

    // command words

    function automatic bit [31:0] set_command(int side, int port, int slot, int timeslot);
        bit [31:0] word;
        word[31:29] = 3'b001;
        word[28] = side[0];
        word[27:24] = port[3:0];
        word[23:16] = slot[7:0];
        word[15:8] = timeslot[7:0];
        return word;
    endfunction

    function automatic bit [31:0] exchange_command(bit input_enable, int input_port, int output_port,
                                                   int slot_a, int slot_b);
        bit [31:0] word;
        word[31:29] = 3'b010;
        word[28] = input_enable;
        word[27] = 1'b1;
        word[26:23] = input_enable ? input_port[3:0] : 4'd0;
        word[22:19] = output_port[3:0];
        word[15:8] = slot_a[7:0];
        word[7:0] = slot_b[7:0];
        return word;
    endfunction

    function automatic bit [31:0] clear_command(int input_port, int output_port, int slot);
        bit [31:0] word;
        word[31:29] = 3'b011;
        word[26:23] = input_port[3:0];
        word[22:19] = output_port[3:0];
        word[15:8] = slot[7:0];
        return word;
    endfunction

    localparam bit [31:0] CLEAR_ALL_COMMAND = 32'h8000_0000;

    function automatic bit [31:0] commit_command(bit page);
        return {3'b101, 28'd0, page};
    endfunction

    function automatic bit [5:0] map_field(int input_port);
        bit [4:0] field;
        field = {1'b1, input_port[3:0]};
        return {^field, field};
    endfunction

    // ========================================================================
    // Committed state of one page
    // ========================================================================

    class Snapshot;
        bit [95:0] words[ADDRESSES];
        int input_timeslot[ADDRESSES][PORTS];
        int output_timeslot[ADDRESSES][PORTS];
        int select[ADDRESSES][PORTS];
        int connections;
        bit page;

        function new();
            for (int m = 0; m < ADDRESSES; m++) begin
                words[m] = '0;
                for (int o = 0; o < PORTS; o++) begin
                    input_timeslot[m][o] = 0;
                    output_timeslot[m][o] = 0;
                    select[m][o] = -1;
                end
            end
            connections = 0;
            page = 1'b0;
        endfunction
    endclass

    // ========================================================================
    // Scheduler
    // ========================================================================

    class Scheduler;
        int select[ADDRESSES][PORTS];
        int input_timeslot[ADDRESSES][PORTS];
        int output_timeslot[ADDRESSES][PORTS];
        bit [ADDRESSES-1:0] row_used[PORTS];
        bit [ADDRESSES-1:0] column_used[PORTS];
        bit [ADDRESSES-1:0] input_timeslot_used[PORTS];
        bit [ADDRESSES-1:0] output_timeslot_used[PORTS];
        int connections;

        // results of the last request
        bit [31:0] commands[$];
        bit [5:0] tag;
        bit [2:0] status;
        bit [7:0] slot;
        bit [7:0] alt;
        bit is_commit;
        int path_steps;

        function new();
            reset();
        endfunction

        function void reset();
            for (int m = 0; m < ADDRESSES; m++) begin
                for (int o = 0; o < PORTS; o++) begin
                    select[m][o] = -1;
                    input_timeslot[m][o] = 0;
                    output_timeslot[m][o] = 0;
                end
            end
            for (int p = 0; p < PORTS; p++) begin
                row_used[p] = '0;
                column_used[p] = '0;
                row_used[p][255:252] = 4'hF;
                column_used[p][255:252] = 4'hF;
                input_timeslot_used[p] = '0;
                output_timeslot_used[p] = '0;
                input_timeslot_used[p][255:252] = 4'hF;
                output_timeslot_used[p][255:252] = 4'hF;
            end
            connections = 0;
            commands.delete();
        endfunction

        function int output_at(int input_port, int at_slot);
            for (int o = 0; o < PORTS; o++) begin
                if (select[at_slot][o] == input_port)
                    return o;
            end
            return -1;
        endfunction

        function void connect(int input_port, int output_port, int at_slot, int its, int ots);
            select[at_slot][output_port] = input_port;
            input_timeslot[at_slot][output_port] = its;
            output_timeslot[at_slot][output_port] = ots;
            row_used[input_port][at_slot] = 1'b1;
            column_used[output_port][at_slot] = 1'b1;
        endfunction

        function void disconnect(int output_port, int at_slot);
            int input_port;
            input_port = select[at_slot][output_port];
            select[at_slot][output_port] = -1;
            row_used[input_port][at_slot] = 1'b0;
            column_used[output_port][at_slot] = 1'b0;
        endfunction

        function void serve(bit [31:0] word);
            commands.delete();
            tag = word[5:0];
            slot = 8'd0;
            alt = 8'd255;
            is_commit = 1'b0;
            path_steps = 0;
            case (word[31:30])
                2'b01: add(word);
                2'b10: remove(word);
                2'b11: begin
                    is_commit = 1'b1;
                    status = STATUS_OK;
                end
                default: status = STATUS_BAD_REQUEST;
            endcase
        endfunction

        function void add(bit [31:0] word);
            int input_port;
            int output_port;
            int its;
            int ots;
            int common;
            int slot_a;
            int slot_b;
            input_port = word[29:26];
            output_port = word[25:22];
            its = word[21:14];
            ots = word[13:6];
            if (its >= SLOTS || ots >= SLOTS) begin
                status = STATUS_BAD_REQUEST;
                return;
            end
            if (&row_used[input_port] || &column_used[output_port]) begin
                status = STATUS_NO_SLOT;
                return;
            end

            common = -1;
            slot_a = -1;
            slot_b = -1;
            for (int m = 0; m < SLOTS; m++) begin
                if (common < 0 && !row_used[input_port][m] && !column_used[output_port][m])
                    common = m;
                if (slot_a < 0 && !row_used[input_port][m])
                    slot_a = m;
                if (slot_b < 0 && !column_used[output_port][m])
                    slot_b = m;
            end

            if (common >= 0) begin
                connect(input_port, output_port, common, its, ots);
                slot = common[7:0];
            end else begin
                walk(output_port, slot_a, slot_b);
                connect(input_port, output_port, slot_a, its, ots);
                slot = slot_a[7:0];
                alt = slot_b[7:0];
            end
            commands.push_back(set_command(0, input_port, slot, its));
            commands.push_back(set_command(1, output_port, slot, ots));
            input_timeslot_used[input_port][its] = 1'b1;
            output_timeslot_used[output_port][ots] = 1'b1;
            connections++;
            status = STATUS_OK;
        endfunction

        // Moves are collected on the state before the add and applied after the walk.
        function void walk(int output_port, int slot_a, int slot_b);
            int moved_input[$];
            int moved_output[$];
            int moved_from[$];
            int moved_its[$];
            int moved_ots[$];
            int current;
            int input_port;
            int next_output;
            current = output_port;
            forever begin
                path_steps++;
                input_port = select[slot_a][current];
                if (input_port < 0) begin
                    commands.push_back(exchange_command(1'b0, 0, current, slot_a, slot_b));
                    break;
                end
                commands.push_back(exchange_command(1'b1, input_port, current, slot_a, slot_b));
                moved_input.push_back(input_port);
                moved_output.push_back(current);
                moved_from.push_back(slot_a);
                next_output = output_at(input_port, slot_b);
                if (next_output < 0)
                    break;
                moved_input.push_back(input_port);
                moved_output.push_back(next_output);
                moved_from.push_back(slot_b);
                current = next_output;
            end

            foreach (moved_input[k]) begin
                moved_its.push_back(input_timeslot[moved_from[k]][moved_output[k]]);
                moved_ots.push_back(output_timeslot[moved_from[k]][moved_output[k]]);
                disconnect(moved_output[k], moved_from[k]);
            end
            foreach (moved_input[k]) begin
                connect(moved_input[k], moved_output[k], moved_from[k] == slot_a ? slot_b : slot_a,
                        moved_its[k], moved_ots[k]);
            end
        endfunction

        function void remove(bit [31:0] word);
            int input_port;
            int output_port;
            int at_slot;
            input_port = word[29:26];
            output_port = word[25:22];
            at_slot = word[21:14];
            if (at_slot >= SLOTS) begin
                status = STATUS_BAD_REQUEST;
                return;
            end
            if (select[at_slot][output_port] != input_port) begin
                status = STATUS_NOT_FOUND;
                return;
            end
            input_timeslot_used[input_port][input_timeslot[at_slot][output_port]] = 1'b0;
            output_timeslot_used[output_port][output_timeslot[at_slot][output_port]] = 1'b0;
            disconnect(output_port, at_slot);
            commands.push_back(clear_command(input_port, output_port, at_slot));
            connections--;
            slot = at_slot[7:0];
            status = STATUS_OK;
        endfunction

        function bit [95:0] map_word(int at_slot);
            bit [95:0] word;
            word = '0;
            if (at_slot < SLOTS) begin
                for (int o = 0; o < PORTS; o++) begin
                    if (select[at_slot][o] >= 0)
                        word[6*o +: 6] = map_field(select[at_slot][o]);
                end
            end
            return word;
        endfunction

        function Snapshot snapshot();
            Snapshot image;
            image = new();
            for (int m = 0; m < ADDRESSES; m++) begin
                image.words[m] = map_word(m);
                for (int o = 0; o < PORTS; o++) begin
                    image.select[m][o] = select[m][o];
                    image.input_timeslot[m][o] = input_timeslot[m][o];
                    image.output_timeslot[m][o] = output_timeslot[m][o];
                end
            end
            image.connections = connections;
            return image;
        endfunction

        // stimulus helpers

        function int lowest_free_timeslot(bit [ADDRESSES-1:0] used, int start);
            for (int k = 0; k < SLOTS; k++) begin
                if (!used[(start + k) % SLOTS])
                    return (start + k) % SLOTS;
            end
            return 0;
        endfunction

        function bit row_full(int input_port);
            return &row_used[input_port];
        endfunction

        function bit column_full(int output_port);
            return &column_used[output_port];
        endfunction
    endclass

endpackage
