// Partial sums and completions of one data block

module bpd_partials #(
    parameter [11:0] OFFSETS_X = 12'h003,
    parameter [11:0] OFFSETS_Z = 12'hab0
) (
    input  wire         clk,
    input  wire         code_type,

    // AC: this row's messages of the block's three banks, in column order
    input  wire         ac_valid,
    input  wire [3:0]   ac_index,
    input  wire [215:0] ac_messages,
    input  wire [161:0] ac_post_b,

    // completed columns, up to three a row: memory terms B - old sum and new sums
    output wire [2:0]   done_valid,
    output wire [11:0]  done_col,
    output wire [161:0] done_memory,
    output wire [143:0] done_sum_new
);

    // Ring position p holds the partial sums of column (row + p) mod 12 and
    // shifts down by one every cycle, so bank k always meets its column at
    // position offset_k. The rows of a pass come in consecutive cycles, and
    // no sum is carried from one round to the next, so the ring shifts
    // without an enable.

    function integer bank_offset;
        input [11:0]  offsets;
        input integer k;
        begin
            bank_offset = {28'd0, offsets[4*k +: 4]};
        end
    endfunction

    // banks whose column sits at position p
    function [2:0] touch_mask;
        input [11:0]  offsets;
        input integer position;
        integer       k;
        begin
            touch_mask = 3'd0;
            for (k = 0; k < 3; k = k + 1) begin
                if (bank_offset(offsets, k) == position) begin
                    touch_mask[k] = 1'b1;
                end
            end
        end
    endfunction

    // rows at which position p holds the first (want_last 0) or last read
    function [15:0] read_mask;
        input [11:0]  offsets;
        input integer position;
        input integer want_last;
        integer       row;
        integer       k;
        integer       column;
        integer       read_row;
        integer       earliest;
        integer       latest;
        begin
            read_mask = 16'd0;
            for (row = 0; row < 12; row = row + 1) begin
                column = (row + position) % 12;
                earliest = 12;
                latest = 0;
                for (k = 0; k < 3; k = k + 1) begin
                    read_row = (column + 12 - bank_offset(offsets, k)) % 12;
                    if (read_row < earliest) begin
                        earliest = read_row;
                    end
                    if (read_row > latest) begin
                        latest = read_row;
                    end
                end
                if (touch_mask(offsets, position) != 3'd0) begin
                    if (want_last != 0) begin
                        read_mask[row] = (row == latest);
                    end else begin
                        read_mask[row] = (row == earliest);
                    end
                end
            end
        end
    endfunction

    function integer count_ones;
        input [15:0] mask;
        integer      n;
        begin
            count_ones = 0;
            for (n = 0; n < 16; n = n + 1) begin
                count_ones = count_ones + mask[n];
            end
        end
    endfunction

    // position of output slot s: completing positions, most completions first
    function integer slot_position;
        input [11:0]  offsets;
        input integer slot;
        integer       p;
        integer       q;
        integer       rank;
        integer       count_p;
        integer       count_q;
        begin
            slot_position = 12;
            for (p = 0; p < 12; p = p + 1) begin
                count_p = count_ones(read_mask(offsets, p, 1));
                rank = 0;
                for (q = 0; q < 12; q = q + 1) begin
                    count_q = count_ones(read_mask(offsets, q, 1));
                    if (count_q > 0 && (count_q > count_p || (count_q == count_p && q < p))) begin
                        rank = rank + 1;
                    end
                end
                if (count_p > 0 && rank == slot) begin
                    slot_position = p;
                end
            end
        end
    endfunction

    // lowest (which 0) or second (which 1) bank at position p, 3 for none
    function integer bank_at;
        input [11:0]  offsets;
        input integer position;
        input integer which;
        integer       k;
        integer       found;
        begin
            bank_at = 3;
            found = 0;
            for (k = 0; k < 3; k = k + 1) begin
                if (bank_offset(offsets, k) == position) begin
                    if (found == which) begin
                        bank_at = k;
                    end
                    found = found + 1;
                end
            end
        end
    endfunction

    // offsets as signed steps in -6 to 5
    function integer signed_offset;
        input [11:0]  offsets;
        input integer k;
        begin
            signed_offset = bank_offset(offsets, k);
            if (signed_offset >= 6) begin
                signed_offset = signed_offset - 12;
            end
        end
    endfunction

    function integer low_offset;
        input [11:0] offsets;
        integer      k;
        begin
            low_offset = 6;
            for (k = 0; k < 3; k = k + 1) begin
                if (signed_offset(offsets, k) < low_offset) begin
                    low_offset = signed_offset(offsets, k);
                end
            end
        end
    endfunction

    function integer high_offset;
        input [11:0] offsets;
        integer      k;
        begin
            high_offset = -6;
            for (k = 0; k < 3; k = k + 1) begin
                if (signed_offset(offsets, k) > high_offset) begin
                    high_offset = signed_offset(offsets, k);
                end
            end
        end
    endfunction

    // A column meets its banks in the positions from the highest offset
    // down to the lowest, so only that segment of the ring holds sums. A
    // column whose reads wrap round the end of the round leaves its early
    // partial sum at the lowest position in one of the first W rows, parks
    // it, and takes it back at the highest position in the last W rows.
    localparam integer LOW_X = low_offset(OFFSETS_X);
    localparam integer LOW_Z = low_offset(OFFSETS_Z);
    localparam integer SPAN_X = high_offset(OFFSETS_X) - LOW_X;
    localparam integer SPAN_Z = high_offset(OFFSETS_Z) - LOW_Z;
    localparam integer PARK_X = (LOW_X + 12) % 12;
    localparam integer PARK_Z = (LOW_Z + 12) % 12;
    localparam integer UNPARK_X = (LOW_X + SPAN_X + 12) % 12;
    localparam integer UNPARK_Z = (LOW_Z + SPAN_Z + 12) % 12;
    localparam [31:0]  FIRST_UNPARK_X = 12 - SPAN_X;
    localparam [31:0]  FIRST_UNPARK_Z = 12 - SPAN_Z;
    localparam [31:0]  PARK_ROWS_X = SPAN_X;
    localparam [31:0]  PARK_ROWS_Z = SPAN_Z;

    wire [1007:0] ring_next;
    wire [1151:0] updated;

    // the eighth bit of a sum matters only where a column completes
    wire unused_partial_bits = &{1'b0, updated, ring_next};

    // parked sums, by row within the first or last W rows
    reg  [83:0] park [0:2];
    wire [3:0]  park_rows = code_type ? PARK_ROWS_Z[3:0] : PARK_ROWS_X[3:0];
    wire [3:0]  unpark_from = code_type ? FIRST_UNPARK_Z[3:0] : FIRST_UNPARK_X[3:0];
    wire [1:0]  unpark_index = ac_index[1:0] - unpark_from[1:0];
    wire        unpark_rows = (ac_index >= unpark_from);
    wire [83:0] unparked = (unpark_index == 2'd0) ? park[0] : ((unpark_index == 2'd1) ? park[1] : park[2]);

    genvar p;
    genvar j;

    generate
        for (p = 0; p < 12; p = p + 1) begin : g_position
            localparam [2:0]   TOUCH_X = touch_mask(OFFSETS_X, p);
            localparam [2:0]   TOUCH_Z = touch_mask(OFFSETS_Z, p);
            localparam [15:0]  FIRST_X = read_mask(OFFSETS_X, p, 0);
            localparam [15:0]  FIRST_Z = read_mask(OFFSETS_Z, p, 0);
            localparam integer LEAD_X = bank_at(OFFSETS_X, p, 0);
            localparam integer LEAD_Z = bank_at(OFFSETS_Z, p, 0);
            localparam integer PAIR_X = bank_at(OFFSETS_X, p, 1);
            localparam integer PAIR_Z = bank_at(OFFSETS_Z, p, 1);
            localparam integer HELD = ((((p - LOW_X + 24) % 12) < SPAN_X) || (((p - LOW_Z + 24) % 12) < SPAN_Z)) ? 1 : 0;

            wire [83:0] held;

            if (HELD != 0) begin : g_held
                reg [83:0] ring;

                always @(posedge clk) begin
                    ring <= ring_next[84*p +: 84];
                end

                assign held = ring;
            end else begin : g_open
                assign held = 84'd0;
            end

            if (TOUCH_X == 3'd0 && TOUCH_Z == 3'd0) begin : g_pass
                for (j = 0; j < 6; j = j + 1) begin : g_element
                    wire [13:0] value = held[14*j +: 14];
                    assign updated[96*p + 16*j +: 16] = {value[13], value[13:7], value[6], value[6:0]};
                end
            end else begin : g_add
                wire first = code_type ? FIRST_Z[ac_index] : FIRST_X[ac_index];
                wire [83:0] carried;

                if (p == UNPARK_X && p == UNPARK_Z) begin : g_unpark_both
                    assign carried = unpark_rows ? unparked : held;
                end else if (p == UNPARK_X) begin : g_unpark_x
                    assign carried = (~code_type & unpark_rows) ? unparked : held;
                end else if (p == UNPARK_Z) begin : g_unpark_z
                    assign carried = (code_type & unpark_rows) ? unparked : held;
                end else begin : g_ring
                    assign carried = held;
                end

                for (j = 0; j < 6; j = j + 1) begin : g_element
                    wire [13:0] value = carried[14*j +: 14];
                    wire [11:0] lead_x;
                    wire [11:0] lead_z;
                    wire [11:0] pair_x;
                    wire [11:0] pair_z;

                    // messages of the banks at this position
                    if (LEAD_X < 3) begin : g_lead_x
                        assign lead_x = ac_messages[72*LEAD_X + 12*j +: 12];
                    end else begin : g_no_lead_x
                        assign lead_x = 12'd0;
                    end
                    if (LEAD_Z < 3) begin : g_lead_z
                        assign lead_z = ac_messages[72*LEAD_Z + 12*j +: 12];
                    end else begin : g_no_lead_z
                        assign lead_z = 12'd0;
                    end
                    if (PAIR_X < 3) begin : g_pair_x
                        assign pair_x = ac_messages[72*PAIR_X + 12*j +: 12];
                    end else begin : g_no_pair_x
                        assign pair_x = 12'd0;
                    end
                    if (PAIR_Z < 3) begin : g_pair_z
                        assign pair_z = ac_messages[72*PAIR_Z + 12*j +: 12];
                    end else begin : g_no_pair_z
                        assign pair_z = 12'd0;
                    end

                    wire [11:0] lead = code_type ? lead_z : lead_x;
                    wire [11:0] pair = code_type ? pair_z : pair_x;

                    // {new, old}: start from zero at the column's first read
                    wire [7:0] base_new = first ? 8'd0 : {value[13], value[13:7]};
                    wire [7:0] base_old = first ? 8'd0 : {value[6], value[6:0]};
                    wire [7:0] sum_new = base_new + {{2{lead[11]}}, lead[11:6]} + {{2{pair[11]}}, pair[11:6]};
                    wire [7:0] sum_old = base_old + {{2{lead[5]}}, lead[5:0]} + {{2{pair[5]}}, pair[5:0]};

                    assign updated[96*p + 16*j +: 16] = {sum_new, sum_old};
                end
            end

            // shift: position p - 1 takes position p
            for (j = 0; j < 6; j = j + 1) begin : g_shift
                assign ring_next[84*((p + 11) % 12) + 14*j +: 14] = {updated[96*p + 16*j + 8 +: 7], updated[96*p + 16*j +: 7]};
            end
        end
    endgenerate

    // park the lowest position's sum in the first W rows
    wire [83:0] park_in = code_type ? ring_next[84*((PARK_Z + 11) % 12) +: 84] : ring_next[84*((PARK_X + 11) % 12) +: 84];

    generate
        for (p = 0; p < 3; p = p + 1) begin : g_park
            localparam [3:0] ROW = p;

            always @(posedge clk) begin
                if (ac_valid & (ac_index == ROW) & (ROW < park_rows)) begin
                    park[p] <= park_in;
                end
            end
        end
    endgenerate

    // completion slots
    genvar s;

    generate
        for (s = 0; s < 3; s = s + 1) begin : g_slot
            localparam integer POS_X = slot_position(OFFSETS_X, s);
            localparam integer POS_Z = slot_position(OFFSETS_Z, s);
            localparam integer SAFE_X = (POS_X < 12) ? POS_X : POS_Z;
            localparam integer SAFE_Z = (POS_Z < 12) ? POS_Z : POS_X;
            localparam [15:0]  LAST_X = (POS_X < 12) ? read_mask(OFFSETS_X, SAFE_X, 1) : 16'd0;
            localparam [15:0]  LAST_Z = (POS_Z < 12) ? read_mask(OFFSETS_Z, SAFE_Z, 1) : 16'd0;
            localparam integer BANK_X = (POS_X < 12) ? bank_at(OFFSETS_X, SAFE_X, 0) : bank_at(OFFSETS_Z, SAFE_Z, 0);
            localparam integer BANK_Z = (POS_Z < 12) ? bank_at(OFFSETS_Z, SAFE_Z, 0) : bank_at(OFFSETS_X, SAFE_X, 0);
            localparam [31:0]  SHIFT_X = SAFE_X;
            localparam [31:0]  SHIFT_Z = SAFE_Z;

            wire       last = code_type ? LAST_Z[ac_index] : LAST_X[ac_index];
            wire [4:0] col_x = {1'b0, ac_index} + SHIFT_X[4:0];
            wire [4:0] col_z = {1'b0, ac_index} + SHIFT_Z[4:0];
            wire [4:0] col_sum = code_type ? col_z : col_x;
            wire [3:0] col_wrap = (col_sum >= 5'd12) ? (col_sum[3:0] - 4'd12) : col_sum[3:0];

            wire [95:0] sums = code_type ? updated[96*SAFE_Z +: 96] : updated[96*SAFE_X +: 96];
            wire [53:0] post_b = code_type ? ac_post_b[54*BANK_Z +: 54] : ac_post_b[54*BANK_X +: 54];

            assign done_valid[s] = ac_valid & last;
            assign done_col[4*s +: 4] = col_wrap;

            for (j = 0; j < 6; j = j + 1) begin : g_element
                wire [7:0] sum_old = sums[16*j +: 8];
                assign done_memory[54*s + 9*j +: 9] = post_b[9*j +: 9] - {sum_old[7], sum_old};
                assign done_sum_new[48*s + 8*j +: 8] = sums[16*j + 8 +: 8];
            end
        end
    endgenerate

endmodule
