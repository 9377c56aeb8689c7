// Open-row table and checkpoint

module rre_open_rows (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        upd_valid,
    input  wire [3:0]  upd_start,
    input  wire [11:0] upd_kind,
    input  wire [7:0]  upd_rank,
    input  wire [19:0] upd_bank,
    input  wire [71:0] upd_row,
    input  wire [3:0]  upd_auto_pre,
    input  wire [7:0]  upd_index,
    input  wire        hold,

    input  wire        walk_start,
    input  wire        walk_valid,
    input  wire [63:0] walk_row,
    input  wire        walk_done,
    input  wire        walk_orphan,
    input  wire [1:0]  walk_sleep,
    input  wire [1:0]  parked,

    input  wire        reopen_start,
    input  wire        reopen_next,
    output wire        reopen_valid,
    output wire        reopen_rank,
    output wire [4:0]  reopen_bank,
    output wire [17:0] reopen_row,
    output wire        reopen_done,

    output reg         ckpt_overflow
);

    localparam [2:0] KIND_ACT   = 3'd1;
    localparam [2:0] KIND_RD    = 3'd2;
    localparam [2:0] KIND_WR    = 3'd3;
    localparam [2:0] KIND_PRE   = 3'd4;
    localparam [2:0] KIND_PREA  = 3'd5;
    localparam [2:0] KIND_PRESB = 3'd6;

    // first change of a bank in the rebuild walk
    localparam [1:0] FIRST_NONE    = 2'd0;
    localparam [1:0] FIRST_ACT     = 2'd1;
    localparam [1:0] FIRST_PRE     = 2'd2;
    localparam [1:0] FIRST_PRE_ACT = 2'd3;

    integer slot;
    integer bank;
    genvar  gbank;

    // Decode each walk row one row late, when the next row has brought the
    // second half of a command that starts in slot 3.
    reg [63:0] walk_buffer;
    reg        walk_buffered;
    reg        walk_carry;

    wire        walk_decode = walk_buffered && (walk_valid || walk_done);
    wire [13:0] walk_next_ca0 = walk_valid ? walk_row[13:0] : 14'b0;

    wire [3:0]  walk_slot_start;
    wire [11:0] walk_slot_kind;
    wire [7:0]  walk_slot_rank;
    wire [19:0] walk_slot_bank;
    wire [3:0]  walk_slot_auto_pre;
    wire        walk_carry_out;

    rre_slot_decode u_walk_decode (
        .ca        (walk_buffer[55:0]),
        .cs_n      (walk_buffer[63:56]),
        .carry_in  (walk_carry),
        .next_ca0  (walk_next_ca0),
        .sleep_in  (walk_sleep),
        .down_in   (2'b00),
        .start     (walk_slot_start),
        .kind      (walk_slot_kind),
        .rank      (walk_slot_rank),
        .bank      (walk_slot_bank),
        .row       (),
        .auto_pre  (walk_slot_auto_pre),
        .carry_out (walk_carry_out),
        .sleep_out (),
        .down_out  (),
        .change    (),
        .wake      ()
    );

    // Start the walk inside a command when slot 0 of row s is a second
    // half whose first half lies before s.
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_buffered <= 1'b0;
            walk_carry <= 1'b0;
        end else if (walk_start) begin
            walk_buffered <= 1'b0;
            walk_carry <= walk_orphan;
        end else begin
            if (walk_valid)
                walk_buffered <= 1'b1;
            else if (walk_done)
                walk_buffered <= 1'b0;
            if (walk_decode)
                walk_carry <= walk_carry_out;
        end
    end

    always @(posedge clk) begin
        if (walk_valid)
            walk_buffer <= walk_row;
    end

    // register the decode before the table
    reg        update_valid;
    reg        update_walk;
    reg [3:0]  update_start;
    reg [11:0] update_kind;
    reg [7:0]  update_rank;
    reg [19:0] update_bank;
    reg [3:0]  update_auto_pre;
    reg [7:0]  update_index;

    // Each rank takes at most one activate per row (tRRD_S), so one row
    // value per rank serves all of its banks. The activate of each rank is
    // found ahead of the update stage to shorten the checkpoint path.
    reg [1:0]  upd_act_rank;
    reg [9:0]  upd_act_bank;
    reg [35:0] upd_act_row;
    reg [1:0]  act_rank;
    reg [9:0]  act_bank;
    reg [35:0] act_row;
    integer    rank;

    always @(*) begin
        upd_act_rank = 2'b0;
        upd_act_bank = 10'b0;
        upd_act_row = 36'b0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            for (rank = 0; rank < 2; rank = rank + 1) begin
                if (upd_start[slot] && upd_kind[3*slot +: 3] == KIND_ACT && upd_rank[2*slot + rank]) begin
                    upd_act_rank[rank] = 1'b1;
                    upd_act_bank[5*rank +: 5] = upd_bank[5*slot +: 5];
                    upd_act_row[18*rank +: 18] = upd_row[18*slot +: 18];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_walk <= 1'b0;
            act_rank <= 2'b0;
        end else begin
            update_valid <= upd_valid && !hold;
            update_walk <= walk_decode;
            act_rank <= upd_act_rank & {2{upd_valid && !hold && !walk_decode}};
        end
    end

    always @(posedge clk) begin
        if (walk_decode) begin
            update_start <= walk_slot_start;
            update_kind <= walk_slot_kind;
            update_rank <= walk_slot_rank;
            update_bank <= walk_slot_bank;
            update_auto_pre <= walk_slot_auto_pre;
        end else begin
            update_start <= upd_start;
            update_kind <= upd_kind;
            update_rank <= upd_rank;
            update_bank <= upd_bank;
            update_auto_pre <= upd_auto_pre;
            update_index <= upd_index;
            act_bank <= upd_act_bank;
            act_row <= upd_act_row;
        end
    end

    // find the banks each slot opens or closes
    reg [255:0] act_hit;
    reg [255:0] close_hit;
    reg [2:0]   kind;
    reg         rank_hit;
    reg         bank_hit;
    reg         bank_address_hit;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            kind = update_kind[3*slot +: 3];
            for (bank = 0; bank < 64; bank = bank + 1) begin
                rank_hit = update_start[slot] && update_rank[2*slot + bank/32];
                bank_hit = update_bank[5*slot +: 5] == bank[4:0];
                bank_address_hit = update_bank[5*slot +: 2] == bank[1:0];
                act_hit[64*slot + bank] = rank_hit && bank_hit && kind == KIND_ACT;
                close_hit[64*slot + bank] = rank_hit
                    && (kind == KIND_PREA
                        || (kind == KIND_PRESB && bank_address_hit)
                        || (bank_hit && kind == KIND_PRE)
                        || (bank_hit && (kind == KIND_RD || kind == KIND_WR) && update_auto_pre[slot]));
            end
        end
    end

    // apply the slots in time order
    reg  [63:0]   bank_open;
    wire [1151:0] bank_row;
    reg  [63:0]   open_next;
    reg  [63:0]   row_load;

    always @(*) begin
        for (bank = 0; bank < 64; bank = bank + 1) begin
            open_next[bank] = bank_open[bank];
            row_load[bank] = 1'b0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (act_hit[64*slot + bank]) begin
                    open_next[bank] = 1'b1;
                    row_load[bank] = 1'b1;
                end else if (close_hit[64*slot + bank]) begin
                    open_next[bank] = 1'b0;
                end
            end
        end
    end

    // The row registers have no reset, so a bank that was never activated
    // reads as row 0 wherever its row can leave the table.
    reg [63:0] row_written;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_open <= 64'b0;
            row_written <= 64'b0;
        end else if (update_valid) begin
            bank_open <= open_next;
            row_written <= row_written | row_load;
        end
    end

    // clock each row register only on an activate
    generate
        for (gbank = 0; gbank < 64; gbank = gbank + 1) begin : gen_bank
            wire       row_clk;
            reg [17:0] row;

            rre_clock_gate u_row_gate (
                .clk       (clk),
                .enable    (update_valid && row_load[gbank]),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                row <= act_row[18*(gbank/32) +: 18];
            end

            assign bank_row[18*gbank +: 18] = row;
        end
    endgenerate

    // Form the checkpoint words from the activate index and the state before
    // the activate. The valid bit above them is tied high at the macro.
    wire [5:0]  write0_address = {1'b0, act_bank[4:0]};
    wire [5:0]  write1_address = {1'b1, act_bank[9:5]};
    wire [17:0] write0_before = row_written[write0_address] ? bank_row[18*write0_address +: 18] : 18'b0;
    wire [17:0] write1_before = row_written[write1_address] ? bank_row[18*write1_address +: 18] : 18'b0;
    wire [26:0] write0_word = {update_index, bank_open[write0_address], write0_before};
    wire [26:0] write1_word = {update_index, bank_open[write1_address], write1_before};
    wire        write0 = act_rank[0];
    wire        write1 = act_rank[1];

    // Two activates in one row are legal with two ranks. The second waits in
    // the holding register, and the next row has no activate on either rank.
    reg        held;
    reg [5:0]  held_address;
    reg [26:0] held_word;
    reg        port_ce;
    reg        port_we;
    reg [5:0]  port_address;
    reg [26:0] port_word;

    wire port_busy = held || write0 || write1;
    wire hold_load = held ? (write0 || write1) : (write0 && write1);
    wire hold_first = held && write0;

    // reopen list
    reg  [127:0] first_change;
    reg  [63:0]  pending;
    reg          reopen_active;
    reg  [5:0]   pick;
    reg          pick_checkpoint;
    wire         pending_any = |pending;

    reg         fetch_a_valid;
    reg         fetch_a_checkpoint;
    reg  [5:0]  fetch_a_bank;
    reg         fetch_b_valid;
    reg         fetch_b_checkpoint;
    reg  [5:0]  fetch_b_bank;
    reg  [23:0] queue_0;
    reg  [23:0] queue_1;
    reg  [23:0] queue_2;
    reg  [23:0] queue_3;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire [2:0]  queue_claimed = queue_count + {2'b0, fetch_a_valid} + {2'b0, fetch_b_valid};
    wire        queue_pop = reopen_next && queue_count != 3'd0;
    wire        fetch = reopen_active && pending_any && !port_busy && queue_claimed < 3'd4;

    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
            port_ce <= 1'b0;
            port_we <= 1'b0;
            ckpt_overflow <= 1'b0;
        end else begin
            held <= hold_load;
            port_ce <= port_busy || (fetch && pick_checkpoint);
            port_we <= port_busy;
            if (held && write0 && write1)
                ckpt_overflow <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (held) begin
            port_address <= held_address;
            port_word <= held_word;
        end else if (write0) begin
            port_address <= write0_address;
            port_word <= write0_word;
        end else if (write1) begin
            port_address <= write1_address;
            port_word <= write1_word;
        end else begin
            port_address <= pick;
        end
        if (hold_load) begin
            held_address <= hold_first ? write0_address : write1_address;
            held_word <= hold_first ? write0_word : write1_word;
        end
    end

    wire [27:0] checkpoint_word;

    rre_sram_64x28 u_checkpoint (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (port_ce),
        .we_in   (port_we),
        .addr_in (port_address),
        .wd_in   ({1'b1, port_word}),
        .rd_out  (checkpoint_word)
    );

    // track the first change of each bank over the walk
    reg [127:0] first_next;
    reg [1:0]   change;

    always @(*) begin
        for (bank = 0; bank < 64; bank = bank + 1) begin
            change = first_change[2*bank +: 2];
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (act_hit[64*slot + bank]) begin
                    if (change == FIRST_NONE)
                        change = FIRST_ACT;
                    else if (change == FIRST_PRE)
                        change = FIRST_PRE_ACT;
                end else if (close_hit[64*slot + bank]) begin
                    if (change == FIRST_NONE)
                        change = FIRST_PRE;
                end
            end
            first_next[2*bank +: 2] = change;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || walk_start)
            first_change <= 128'b0;
        else if (update_walk)
            first_change <= first_next;
    end

    // Banks open at s: untouched banks open in the live table, and banks
    // whose first change was a precharge.
    reg [63:0] reopen_set;

    always @(*) begin
        for (bank = 0; bank < 64; bank = bank + 1) begin
            if (first_change[2*bank +: 2] == FIRST_NONE)
                reopen_set[bank] = bank_open[bank];
            else
                reopen_set[bank] = first_change[2*bank +: 2] != FIRST_ACT;
        end
    end

    // pick the lowest pending bank
    always @(*) begin
        pick = 6'd0;
        for (bank = 63; bank >= 0; bank = bank - 1) begin
            if (pending[bank])
                pick = bank[5:0];
        end
        pick_checkpoint = first_change[2*pick +: 2] == FIRST_PRE_ACT;
    end

    always @(posedge clk) begin
        if (!rst_n || walk_start) begin
            pending <= 64'b0;
            reopen_active <= 1'b0;
        end else if (reopen_start) begin
            pending <= reopen_set & ~{{32{parked[1]}}, {32{parked[0]}}};
            reopen_active <= 1'b1;
        end else if (fetch) begin
            pending <= pending & ~(64'b1 << pick);
        end
    end

    // Fetch stages: a checkpoint read leaves the port register in stage A
    // and its data is on the macro output in stage B.
    always @(posedge clk) begin
        if (!rst_n || walk_start || reopen_start) begin
            fetch_a_valid <= 1'b0;
            fetch_b_valid <= 1'b0;
        end else begin
            fetch_a_valid <= fetch;
            fetch_b_valid <= fetch_a_valid;
        end
    end

    always @(posedge clk) begin
        fetch_a_bank <= pick;
        fetch_a_checkpoint <= pick_checkpoint;
        fetch_b_bank <= fetch_a_bank;
        fetch_b_checkpoint <= fetch_a_checkpoint;
    end

    wire [17:0] live_row = row_written[fetch_b_bank] ? bank_row[18*fetch_b_bank +: 18] : 18'b0;
    wire [17:0] fetch_row = fetch_b_checkpoint ? checkpoint_word[17:0] : live_row;

    // queue the banks for the sequencer
    always @(posedge clk) begin
        if (!rst_n || walk_start || reopen_start) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (fetch_b_valid)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'b0, fetch_b_valid} - {2'b0, queue_pop};
        end
    end

    always @(posedge clk) begin
        if (fetch_b_valid && queue_write == 2'd0)
            queue_0 <= {fetch_b_bank, fetch_row};
        if (fetch_b_valid && queue_write == 2'd1)
            queue_1 <= {fetch_b_bank, fetch_row};
        if (fetch_b_valid && queue_write == 2'd2)
            queue_2 <= {fetch_b_bank, fetch_row};
        if (fetch_b_valid && queue_write == 2'd3)
            queue_3 <= {fetch_b_bank, fetch_row};
    end

    wire [23:0] queue_head = queue_read == 2'd0 ? queue_0
                           : queue_read == 2'd1 ? queue_1
                           : queue_read == 2'd2 ? queue_2
                           : queue_3;

    assign reopen_valid = queue_count != 3'd0;
    assign reopen_rank = queue_head[23];
    assign reopen_bank = queue_head[22:18];
    assign reopen_row = queue_head[17:0];
    assign reopen_done = reopen_active && !pending_any && !fetch_a_valid && !fetch_b_valid && queue_count == 3'd0;

endmodule
