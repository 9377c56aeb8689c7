// Command path

module rre_cmd_path (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [55:0] sch_address,
    input  wire [7:0]  sch_cs_n,
    input  wire [7:0]  sch_rdtag,
    input  wire        dfi_alert_n,
    output reg         sch_ready,

    output reg  [55:0] dfi_address,
    output reg  [7:0]  dfi_cs_n,
    output reg  [3:0]  dfi_parity,
    output reg  [3:0]  dfi_wrdata_en,
    output reg  [3:0]  dfi_rddata_en,

    input  wire        run,
    input  wire        refresh_settled,
    input  wire        hold_cs,
    input  wire        hold_first,
    input  wire [1:0]  c3_source,
    input  wire [55:0] seq_ca,
    input  wire [7:0]  seq_cs_n,
    input  wire [63:0] replay_row,
    input  wire [6:0]  cfg_wrlat,
    input  wire [6:0]  cfg_rdlat,
    input  wire [9:0]  cfg_trfc,

    output reg         alert_q,

    output reg         c2_valid,
    output wire [63:0] c2_row,
    output reg  [7:0]  c2_tag,
    output reg         c2_carry,
    output reg         c2_change,
    output reg         c2_wake,
    output reg  [3:0]  c2_start,
    output reg  [11:0] c2_kind,
    output reg  [7:0]  c2_rank,
    output reg  [19:0] c2_bank,
    output reg  [71:0] c2_row_addr,
    output reg  [3:0]  c2_auto_pre,
    output reg         c2_read,
    output reg         c1_write,

    output wire        pin_read,
    output wire        pin_write,
    output reg         pin_carry,
    output reg  [1:0]  sent_sleep,
    output reg  [1:0]  sent_down,
    output reg         pin_act,
    output reg         pin_ref,
    output wire [1:0]  sequencer_parked
);

    localparam [2:0] KIND_ACT = 3'd1;
    localparam [2:0] KIND_RD = 3'd2;
    localparam [2:0] KIND_WR = 3'd3;

    // Cover latencies up to 127 slots
    localparam HISTORY = 31;

    integer slot;
    integer step;

    // Register the alert pin and ready
    // Ready rises only after a cycle in which the pin was high, so that an
    // alert in the last cycle of the guard keeps it low for the retry, and
    // only once tRFC of the last refresh on the pins has run out.
    always @(posedge clk) begin
        if (!rst_n) begin
            alert_q <= 1'b1;
            sch_ready <= 1'b0;
        end else begin
            alert_q <= dfi_alert_n;
            sch_ready <= run && alert_q && (sch_ready || (dfi_alert_n && refresh_settled));
        end
    end

    // Capture the scheduler row in C1
    reg [55:0] c1_ca;
    reg [7:0]  c1_cs_n;
    reg [7:0]  c1_tag;
    reg        c1_valid;
    reg        c1_partial;

    wire [3:0]  c1_start;
    wire [11:0] c1_kind;
    wire [7:0]  c1_rank;
    wire        c1_carry;
    wire [1:0]  c1_sleep;
    wire [1:0]  c1_down;
    wire        c1_change;
    wire        c1_wake;

    // power state of each rank after the rows accepted so far
    reg [1:0] accepted_sleep;
    reg [1:0] accepted_down;

    always @(posedge clk) begin
        c1_ca <= sch_address;
        c1_cs_n <= sch_cs_n;
        c1_tag <= sch_rdtag;
    end

    // Take only slot 0 of a row that completes a two-cycle command from the
    // last accepted row while ready is low.
    always @(posedge clk) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
            c1_partial <= 1'b0;
        end else begin
            c1_valid <= sch_ready || c1_carry;
            c1_partial <= !sch_ready && c1_carry;
        end
    end

    // Deselect what was not accepted. A rank in self-refresh keeps its
    // chip select low, or the recorded row would end its self-refresh.
    wire [1:0] sleep_after_slot0 = accepted_sleep & ~c1_cs_n[1:0];
    reg  [7:0] c1_cs_taken;

    always @(*) begin
        if (!c1_valid)
            c1_cs_taken = {4{~accepted_sleep}};
        else if (c1_partial)
            c1_cs_taken = {{3{~sleep_after_slot0}}, c1_cs_n[1:0]};
        else
            c1_cs_taken = c1_cs_n;
    end

    rre_slot_decode u_c1_decode (
        .ca        (c1_ca),
        .cs_n      (c1_cs_taken),
        .carry_in  (c2_carry),
        .next_ca0  (14'b0),
        .sleep_in  (accepted_sleep),
        .down_in   (accepted_down),
        .start     (c1_start),
        .kind      (c1_kind),
        .rank      (c1_rank),
        .bank      (),
        .row       (),
        .auto_pre  (),
        .carry_out (c1_carry),
        .sleep_out (c1_sleep),
        .down_out  (c1_down),
        .change    (c1_change),
        .wake      (c1_wake)
    );

    // A deselected row changes no state, so every row is taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            accepted_sleep <= 2'b00;
            accepted_down <= 2'b00;
        end else begin
            accepted_sleep <= c1_sleep;
            accepted_down <= c1_down;
        end
    end

    always @(*) begin
        c1_write = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (c1_start[slot] && c1_kind[3*slot +: 3] == KIND_WR)
                c1_write = 1'b1;
    end

    // Record the row in C2
    reg [55:0] c2_ca;
    reg [7:0]  c2_cs_n;
    reg [7:0]  c2_selected;

    always @(posedge clk) begin
        c2_ca <= c1_ca;
        c2_cs_n <= c1_cs_taken;
        c2_selected <= c1_rank;
        c2_tag <= c1_tag;
        c2_kind <= c1_kind;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
            c2_start <= 4'b0;
            c2_carry <= 1'b0;
            c2_change <= 1'b0;
            c2_wake <= 1'b0;
        end else begin
            c2_valid <= c1_valid;
            c2_start <= c1_start;
            c2_carry <= c1_carry;
            c2_change <= c1_change;
            c2_wake <= c1_wake;
        end
    end

    assign c2_row = {c2_cs_n, c2_ca};

    // Decode the fields of the C2 row. The second half of a slot-3 command
    // is slot 0 of the row in C1.
    reg [13:0] first_half;
    reg [13:0] second_half;
    reg [2:0]  code;

    always @(*) begin
        c2_rank = 8'b0;
        c2_bank = 20'b0;
        c2_row_addr = 72'b0;
        c2_auto_pre = 4'b0;
        c2_read = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            first_half = c2_ca[14*slot +: 14];
            if (slot == 3)
                second_half = c1_ca[13:0];
            else
                second_half = c2_ca[14*(slot+1) +: 14];
            code = c2_kind[3*slot +: 3];
            if (c2_start[slot]) begin
                c2_rank[2*slot +: 2] = c2_selected[2*slot +: 2];
                c2_bank[5*slot +: 5] = first_half[10:6];
                c2_row_addr[18*slot +: 18] = {second_half, first_half[5:2]};
                c2_auto_pre[slot] = (code == KIND_RD || code == KIND_WR) && !second_half[10];
                if (code == KIND_RD)
                    c2_read = 1'b1;
            end
        end
    end

    // Select the C3 row
    reg [55:0] c3_ca;
    reg [7:0]  c3_cs_n;

    always @(*) begin
        case (c3_source)
            2'd1: begin
                c3_ca = replay_row[55:0];
                c3_cs_n = replay_row[63:56];
            end
            2'd2: begin
                c3_ca = seq_ca;
                c3_cs_n = seq_cs_n;
            end
            default: begin
                c3_ca = c2_ca;
                c3_cs_n = c2_cs_n;
            end
        endcase
    end

    // Force the chip selects to their idle level while the alert register
    // is low or the sequencer holds them. Slot 0 is spared for an awake
    // rank after a row whose slot 3 started a two-cycle command, so that
    // its second half stays whole. A rank in self-refresh or power-down,
    // or within tXS of its self-refresh exit, gets its idle level in every
    // sequencer row as well.
    reg  [1:0] waking;
    wire [1:0] parked = sent_sleep | sent_down;
    wire [1:0] idle_level = ~sent_sleep;
    wire [1:0] spare_slot0 = {2{pin_carry}} & ~parked;
    assign sequencer_parked = parked | waking;
    wire [1:0] sequencer_held = sequencer_parked & {2{c3_source == 2'd2}};
    wire [1:0] held_slots = {2{hold_cs}} | sequencer_held;
    wire [1:0] held_slot0 = ({2{hold_cs}} & ~spare_slot0) | sequencer_held | {2{hold_first}};
    wire [7:0] held = {{3{held_slots}}, held_slot0};
    wire [7:0] c3_cs_held = (c3_cs_n & ~held) | ({4{idle_level}} & held);

    // Keep the alert register one multiplexer away from C3
    wire [1:0] alert_slot0 = (c3_cs_held[1:0] & spare_slot0) | (idle_level & ~spare_slot0);
    wire [7:0] c3_cs_gated = alert_q ? c3_cs_held : {{3{idle_level}}, alert_slot0};

    reg [3:0] c3_parity;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1)
            c3_parity[slot] = ^c3_ca[14*slot +: 14];
    end

    // Drive the DFI from C3
    always @(posedge clk) begin
        dfi_address <= c3_ca;
        dfi_parity <= c3_parity;
    end

    always @(posedge clk) begin
        if (!rst_n)
            dfi_cs_n <= 8'hff;
        else
            dfi_cs_n <= c3_cs_gated;
    end

    // Decode the row that leaves. Under the alert that row starts nothing
    // and changes no power state, so the decode takes the row before the
    // alert multiplexer and the alert register only masks its results.
    wire [3:0]  leave_start;
    wire [11:0] leave_kind;
    wire        leave_carry;
    wire [1:0]  leave_sleep;
    wire [1:0]  leave_down;

    rre_slot_decode u_pin_decode (
        .ca        (c3_ca),
        .cs_n      (c3_cs_held),
        .carry_in  (pin_carry),
        .next_ca0  (14'b0),
        .sleep_in  (sent_sleep),
        .down_in   (sent_down),
        .start     (leave_start),
        .kind      (leave_kind),
        .rank      (),
        .bank      (),
        .row       (),
        .auto_pre  (),
        .carry_out (leave_carry),
        .sleep_out (leave_sleep),
        .down_out  (leave_down),
        .change    (),
        .wake      ()
    );

    reg [3:0] leave_read;
    reg [3:0] leave_write;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            leave_read[slot] = alert_q && leave_start[slot] && leave_kind[3*slot +: 3] == KIND_RD;
            leave_write[slot] = alert_q && leave_start[slot] && leave_kind[3*slot +: 3] == KIND_WR;
        end
    end

    // Mark the rows on the pins that start an activate or a refresh
    reg [3:0] leave_act;
    reg [3:0] leave_ref;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            leave_act[slot] = leave_start[slot] && leave_kind[3*slot +: 3] == KIND_ACT;
            leave_ref[slot] = leave_start[slot] && c3_ca[14*slot +: 5] == 5'b10011;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_act <= 1'b0;
            pin_ref <= 1'b0;
        end else begin
            pin_act <= alert_q && |leave_act;
            pin_ref <= alert_q && |leave_ref;
        end
    end

    // Keep the read and write starts of the last HISTORY rows on the pins.
    // Slot p of pin row T is absolute slot 4T+p.
    reg [4*HISTORY-1:0] read_history;
    reg [4*HISTORY-1:0] write_history;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_carry <= 1'b0;
            sent_sleep <= 2'b00;
            sent_down <= 2'b00;
            read_history <= {4*HISTORY{1'b0}};
            write_history <= {4*HISTORY{1'b0}};
        end else begin
            pin_carry <= alert_q && leave_carry;
            if (alert_q) begin
                sent_sleep <= leave_sleep;
                sent_down <= leave_down;
            end
            read_history <= {read_history[4*HISTORY-5:0], leave_read};
            write_history <= {write_history[4*HISTORY-5:0], leave_write};
        end
    end

    // Keep a rank out of the sequencer rows for TRFC + 9 cycles after the
    // row that sent its self-refresh exit. That covers tXS (tRFC1 + 10 ns)
    // at 850 MHz and below, and the rank's banks are all closed meanwhile.
    wire [10:0] wake_cycles = {1'b0, cfg_trfc} + 11'd9;
    wire [1:0]  sent_exit = {2{alert_q}} & sent_sleep & ~leave_sleep;
    reg  [21:0] wake_count;
    integer     rank;

    always @(posedge clk) begin
        if (!rst_n) begin
            waking <= 2'b00;
            wake_count <= 22'd0;
        end else begin
            for (rank = 0; rank < 2; rank = rank + 1) begin
                if (sent_exit[rank]) begin
                    waking[rank] <= 1'b1;
                    wake_count[11*rank +: 11] <= wake_cycles;
                end else if (waking[rank]) begin
                    wake_count[11*rank +: 11] <= wake_count[11*rank +: 11] - 11'd1;
                    if (wake_count[11*rank +: 11] == 11'd1)
                        waking[rank] <= 1'b0;
                end
            end
        end
    end

    assign pin_read = |read_history[3:0];
    assign pin_write = |write_history[3:0];

    // Pick the row that left lat/4 cycles before the next output row. Its
    // three predecessors follow it through a short delay line, since the
    // latencies stay fixed while traffic runs.
    wire [4:0] read_rows = cfg_rdlat[6:2];
    wire [4:0] write_rows = cfg_wrlat[6:2];

    reg [3:0] read_tap;
    reg [3:0] write_tap;

    always @(*) begin
        read_tap = 4'b0;
        write_tap = 4'b0;
        for (step = 1; step <= HISTORY; step = step + 1) begin
            if (read_rows == step[4:0])
                read_tap = read_history[4*(step-1) +: 4];
            if (write_rows == step[4:0])
                write_tap = write_history[4*(step-1) +: 4];
        end
    end

    reg [11:0] read_line;
    reg [11:0] write_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_line <= 12'b0;
            write_line <= 12'b0;
        end else begin
            read_line <= {read_tap, read_line[11:4]};
            write_line <= {write_tap, write_line[11:4]};
        end
    end

    // Enable slot j of the next row for any start in the eight slots that
    // end lat slots before it. For output row U and lat = 4q+r, bit i of
    // the window is absolute slot 4(U-q-3)+i.
    wire [15:0] read_window = {read_tap, read_line};
    wire [15:0] write_window = {write_tap, write_line};

    reg [3:0] read_enable;
    reg [3:0] write_enable;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            read_enable[slot] = |read_window[5 + slot - {30'd0, cfg_rdlat[1:0]} +: 8];
            write_enable[slot] = |write_window[5 + slot - {30'd0, cfg_wrlat[1:0]} +: 8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dfi_rddata_en <= 4'b0;
            dfi_wrdata_en <= 4'b0;
        end else begin
            dfi_rddata_en <= read_enable;
            dfi_wrdata_en <= write_enable;
        end
    end

endmodule
