// Partial sums and completions of one data block

module bpd_partials #(
    parameter [11:0] OFFSETS_X = 12'h003,
    parameter [11:0] OFFSETS_Z = 12'hab0
) (
    input  wire         clk,
    input  wire         code_type,

    // this row's messages of the block's three banks, in column order, in
    // ones' complement with the sign as the carry to add, and their B
    input  wire         row_valid,
    input  wire [3:0]   row_index,
    input  wire [107:0] messages,
    input  wire [161:0] post_b,

    // completed columns, up to three a row: message sums and B less the sum
    output wire [2:0]   done_valid,
    output wire [11:0]  done_col,
    output wire [143:0] done_sum,
    output wire [161:0] done_memory
);

    // Ring position p holds the partial sum of column (row + p) mod 12 and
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
        reg           touched;
        begin
            read_mask = 16'd0;
            touched = (touch_mask(offsets, position) != 3'd0);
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
                if (touched) begin
                    if (want_last != 0) begin
                        read_mask[row] = (row == latest);
                    end else begin
                        read_mask[row] = (row == earliest);
                    end
                end
            end
        end
    endfunction

    function [3:0] count_ones;
        input [15:0] mask;
        integer      n;
        begin
            count_ones = 4'd0;
            for (n = 0; n < 16; n = n + 1) begin
                count_ones = count_ones + {3'd0, mask[n]};
            end
        end
    endfunction

    // positions of output slots 0 to 2, most completions first, 12 for none
    function [11:0] slot_positions;
        input [11:0] offsets;
        reg   [47:0] counts;
        reg   [3:0]  here;
        reg   [3:0]  there;
        reg   [3:0]  position;
        integer      p;
        integer      q;
        integer      rank;
        begin
            for (p = 0; p < 12; p = p + 1) begin
                counts[4*p +: 4] = count_ones(read_mask(offsets, p, 1));
            end
            slot_positions = {4'd12, 4'd12, 4'd12};
            for (p = 0; p < 12; p = p + 1) begin
                here = counts[4*p +: 4];
                rank = 0;
                for (q = 0; q < 12; q = q + 1) begin
                    there = counts[4*q +: 4];
                    if (there != 4'd0 && (there > here || (there == here && q < p))) begin
                        rank = rank + 1;
                    end
                end
                position = p[3:0];
                if (here != 4'd0 && rank < 3) begin
                    slot_positions[4*rank +: 4] = position;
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

    // A column meets its banks at the positions from the highest offset down
    // to the lowest, so only that segment of the ring holds sums. A column
    // whose reads wrap round the end of the round leaves its early sum at the
    // lowest position in one of the first SPAN rows. That sum is parked and
    // comes back at the highest position in the last SPAN rows.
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

    wire [503:0] ring_next;
    wire [575:0] updated;

    // the eighth bit of a sum matters only where a column completes
    wire unused_partial_bits = &{1'b0, updated, ring_next};

    // parked sums, by row within the first or last SPAN rows
    reg  [41:0] park [0:2];
    wire [3:0]  park_rows = code_type ? PARK_ROWS_Z[3:0] : PARK_ROWS_X[3:0];
    wire [3:0]  unpark_from = code_type ? FIRST_UNPARK_Z[3:0] : FIRST_UNPARK_X[3:0];
    wire [1:0]  unpark_index = row_index[1:0] - unpark_from[1:0];
    wire        unpark_rows = (row_index >= unpark_from);
    wire [41:0] unparked = (unpark_index == 2'd0) ? park[0] : ((unpark_index == 2'd1) ? park[1] : park[2]);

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

            wire [41:0] held;

            if (HELD != 0) begin : g_held
                reg [41:0] ring;

                always @(posedge clk) begin
                    ring <= ring_next[42*p +: 42];
                end

                assign held = ring;
            end else begin : g_open
                assign held = 42'd0;
            end

            if (TOUCH_X == 3'd0 && TOUCH_Z == 3'd0) begin : g_pass
                for (j = 0; j < 6; j = j + 1) begin : g_element
                    assign updated[48*p + 8*j +: 8] = {held[7*j + 6], held[7*j +: 7]};
                end
            end else begin : g_add
                wire first = code_type ? FIRST_Z[row_index] : FIRST_X[row_index];
                wire [41:0] carried;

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
                    wire [6:0] value = carried[7*j +: 7];
                    wire [5:0] lead_x;
                    wire [5:0] lead_z;
                    wire [5:0] pair_x;
                    wire [5:0] pair_z;

                    // messages of the banks at this position
                    if (LEAD_X < 3) begin : g_lead_x
                        assign lead_x = messages[36*LEAD_X + 6*j +: 6];
                    end else begin : g_no_lead_x
                        assign lead_x = 6'd0;
                    end
                    if (LEAD_Z < 3) begin : g_lead_z
                        assign lead_z = messages[36*LEAD_Z + 6*j +: 6];
                    end else begin : g_no_lead_z
                        assign lead_z = 6'd0;
                    end
                    if (PAIR_X < 3) begin : g_pair_x
                        assign pair_x = messages[36*PAIR_X + 6*j +: 6];
                    end else begin : g_no_pair_x
                        assign pair_x = 6'd0;
                    end
                    if (PAIR_Z < 3) begin : g_pair_z
                        assign pair_z = messages[36*PAIR_Z + 6*j +: 6];
                    end else begin : g_no_pair_z
                        assign pair_z = 6'd0;
                    end

                    wire [5:0] lead = code_type ? lead_z : lead_x;
                    wire [5:0] pair = code_type ? pair_z : pair_x;

                    // start from zero at the column's first read
                    wire [7:0] base = first ? 8'd0 : {value[6], value};
                    wire [7:0] sum = base + {{2{lead[5]}}, lead} + {{2{pair[5]}}, pair} + {7'd0, lead[5]} + {7'd0, pair[5]};

                    assign updated[48*p + 8*j +: 8] = sum;
                end
            end

            // shift: position p - 1 takes position p
            for (j = 0; j < 6; j = j + 1) begin : g_shift
                assign ring_next[42*((p + 11) % 12) + 7*j +: 7] = updated[48*p + 8*j +: 7];
            end
        end
    endgenerate

    // park the lowest position's sum in the first SPAN rows
    wire [41:0] park_in = code_type ? ring_next[42*((PARK_Z + 11) % 12) +: 42] : ring_next[42*((PARK_X + 11) % 12) +: 42];

    generate
        for (p = 0; p < 3; p = p + 1) begin : g_park
            localparam [3:0] ROW = p;

            always @(posedge clk) begin
                if (row_valid & (row_index == ROW) & (ROW < park_rows)) begin
                    park[p] <= park_in;
                end
            end
        end
    endgenerate

    // completion slots
    localparam [11:0] SLOTS_X = slot_positions(OFFSETS_X);
    localparam [11:0] SLOTS_Z = slot_positions(OFFSETS_Z);

    genvar s;

    generate
        for (s = 0; s < 3; s = s + 1) begin : g_slot
            localparam integer POS_X = {28'd0, SLOTS_X[4*s +: 4]};
            localparam integer POS_Z = {28'd0, SLOTS_Z[4*s +: 4]};
            localparam integer SAFE_X = (POS_X < 12) ? POS_X : POS_Z;
            localparam integer SAFE_Z = (POS_Z < 12) ? POS_Z : POS_X;
            localparam [15:0]  LAST_X = (POS_X < 12) ? read_mask(OFFSETS_X, SAFE_X, 1) : 16'd0;
            localparam [15:0]  LAST_Z = (POS_Z < 12) ? read_mask(OFFSETS_Z, SAFE_Z, 1) : 16'd0;
            localparam integer BANK_X = (POS_X < 12) ? bank_at(OFFSETS_X, SAFE_X, 0) : bank_at(OFFSETS_Z, SAFE_Z, 0);
            localparam integer BANK_Z = (POS_Z < 12) ? bank_at(OFFSETS_Z, SAFE_Z, 0) : bank_at(OFFSETS_X, SAFE_X, 0);
            localparam [31:0]  SHIFT_X = SAFE_X;
            localparam [31:0]  SHIFT_Z = SAFE_Z;

            wire       last = code_type ? LAST_Z[row_index] : LAST_X[row_index];
            wire [4:0] col_x = {1'b0, row_index} + SHIFT_X[4:0];
            wire [4:0] col_z = {1'b0, row_index} + SHIFT_Z[4:0];
            wire [4:0] col_sum = code_type ? col_z : col_x;
            wire [3:0] col_wrap = (col_sum >= 5'd12) ? (col_sum[3:0] - 4'd12) : col_sum[3:0];
            wire [47:0] sums = code_type ? updated[48*SAFE_Z +: 48] : updated[48*SAFE_X +: 48];
            wire [53:0] slot_b = code_type ? post_b[54*BANK_Z +: 54] : post_b[54*BANK_X +: 54];

            assign done_valid[s] = row_valid & last;
            assign done_col[4*s +: 4] = col_wrap;
            assign done_sum[48*s +: 48] = sums;

            for (j = 0; j < 6; j = j + 1) begin : g_element
                wire [7:0] sum = sums[8*j +: 8];
                assign done_memory[54*s + 9*j +: 9] = slot_b[9*j +: 9] - {sum[7], sum};
            end
        end
    endgenerate

endmodule
