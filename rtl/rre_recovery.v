// Recovery sequencer and window index

module rre_recovery (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_valid,
    input  wire [6:0]   cfg_wrlat,
    input  wire [3:0]   cfg_retry_limit,
    input  wire [7:0]   cfg_guard,
    input  wire [5:0]   cfg_trp,
    input  wire [9:0]   cfg_trfc,
    input  wire [13:0]  cfg_trefi,
    input  wire [3:0]   cfg_act_gap,
    input  wire [5:0]   cfg_reopen_wait,
    input  wire [7:0]   cfg_rd_timeout,

    input  wire         alert_q,
    input  wire         sch_ready,
    input  wire         c2_valid,
    input  wire         c2_carry,
    input  wire         pin_act,
    input  wire         pin_ref,
    output reg          run,
    output reg          hold_cs,
    output reg          hold_first,
    output wire [1:0]   c3_source,
    output wire [55:0]  seq_ca,
    output wire [7:0]   seq_cs_n,

    output reg  [7:0]   index,
    output wire [7:0]   index_next,
    output reg  [7:0]   pin_index,
    output reg  [7:0]   rows_recorded,
    output wire         cmd_wr_en,
    output wire         wdata_record_next,
    output wire         data_enable,
    output reg          cmd_rd_en,
    output reg          wdata_rd_en,
    output wire [6:0]   rd_index,
    output reg          replay_sel,

    input  wire         onset,
    input  wire [7:0]   onset_index,
    input  wire [7:0]   span_start,
    input  wire         span_orphan,
    input  wire         pulse_done,
    input  wire [7:0]   pulse_width,
    input  wire         class_parity,
    input  wire         fatal_old,
    input  wire         fatal_long,
    input  wire         fatal_change,
    output wire         armed,
    output reg  [7:0]   last_index,
    output reg          last_final,

    output wire         table_hold,
    output reg          walk_start,
    output wire         walk_orphan,
    output reg          walk_valid,
    output reg          walk_done,
    output reg          reopen_start,
    output wire         reopen_next,
    input  wire         reopen_valid,
    input  wire         reopen_rank,
    input  wire [4:0]   reopen_bank,
    input  wire [17:0]  reopen_row,
    input  wire         reopen_done,

    output reg          mark_span,
    output wire [7:0]   span,
    output reg          replay_start,
    output wire         recovering,
    output wire         refresh_settled,
    output wire         fatal,
    input  wire         reads_in_flight,
    input  wire         overflow,
    input  wire         unexpected,

    output wire [127:0] status
);

    localparam [3:0] STATE_RUN       = 4'd0;
    localparam [3:0] STATE_DRAIN     = 4'd1;
    localparam [3:0] STATE_REBUILD   = 4'd2;
    localparam [3:0] STATE_PRECHARGE = 4'd3;
    localparam [3:0] STATE_REFRESH   = 4'd4;
    localparam [3:0] STATE_REOPEN    = 4'd5;
    localparam [3:0] STATE_REPLAY    = 4'd6;
    localparam [3:0] STATE_GUARD     = 4'd7;
    localparam [3:0] STATE_FATAL     = 4'd8;
    localparam [3:0] STATE_IDLE      = 4'd15;

    localparam [1:0] COMMAND_NONE = 2'd0;
    localparam [1:0] COMMAND_PRE  = 2'd1;
    localparam [1:0] COMMAND_REF  = 2'd2;
    localparam [1:0] COMMAND_ACT  = 2'd3;

    localparam [2:0] CAUSE_RETRY = 3'd1;
    localparam [2:0] CAUSE_LONG  = 3'd2;
    localparam [2:0] CAUSE_OLD   = 3'd3;
    localparam [2:0] CAUSE_POWER = 3'd4;

    // PRE all and REF all to rank 0 in slot 0 and rank 1 in slot 1
    localparam [13:0] CA_PRE_ALL = 14'b00000000001011;
    localparam [13:0] CA_REF_ALL = 14'b00000000010011;
    localparam [7:0]  CS_BOTH    = 8'b11110110;

    reg [3:0] state;

    // Sequencer rows are kept as a command, a rank, a bank and a row, and
    // spelled out towards C3, so that no register holds a constant.
    reg        source_sequencer;
    reg  [1:0] seq_command;
    reg        seq_rank;
    reg  [4:0] seq_bank;
    reg [17:0] seq_row;
    reg [13:0] seq_first;
    reg [13:0] seq_second;

    always @(*) begin
        case (seq_command)
            COMMAND_PRE: begin
                seq_first = CA_PRE_ALL;
                seq_second = CA_PRE_ALL;
            end
            COMMAND_REF: begin
                seq_first = CA_REF_ALL;
                seq_second = CA_REF_ALL;
            end
            COMMAND_ACT: begin
                seq_first = {3'b0, seq_bank, seq_row[3:0], 2'b00};
                seq_second = seq_row[17:4];
            end
            default: begin
                seq_first = 14'b0;
                seq_second = 14'b0;
            end
        endcase
    end

    assign seq_ca = {28'b0, seq_second, seq_first};
    assign seq_cs_n = seq_command == COMMAND_ACT ? {6'b111111, !seq_rank, seq_rank}
                    : seq_command == COMMAND_NONE ? 8'hff : CS_BOTH;
    assign c3_source = {source_sequencer, replay_sel};

    assign recovering = state != STATE_RUN || !sch_ready;
    assign fatal = state == STATE_FATAL;

    // From the end of the guard until ready rises the recovery can still
    // take a retry, and only then is the resume taken.
    reg  resuming;
    wire resumed = resuming && sch_ready;
    wire first_alert = onset && state == STATE_RUN && !resuming;
    wire retry_alert = onset && (state != STATE_RUN || resuming);

    // hold s for every retry of this recovery
    reg [7:0] span_hold;
    reg       span_held;
    reg       orphan_hold;

    assign span = span_held ? span_hold : span_start;
    assign walk_orphan = orphan_hold;

    // window reads: the rebuild walk, then the replay sweep
    reg       reading;
    reg       reading_walk;
    reg [7:0] read_position;
    reg       sweep_hold;
    reg [7:0] read_full;
    reg       read_walk;
    reg       read_last;
    reg       read_idle;
    reg       stage_walk;
    reg       stage_replay;
    reg       stage_last;
    reg       stage_idle;
    reg [7:0] stage_index;
    reg       walk_last;
    reg [7:0] replay_index;

    wire [7:0] drain_last = index - 8'd1;
    wire [7:0] read_end = reading_walk ? last_index : drain_last;
    wire [7:0] read_offset = read_position - span_hold;
    wire [7:0] last_offset = last_index - span_hold;
    wire       chain_idle = !reading && !cmd_rd_en && !stage_walk && !stage_replay;

    // decide the end of the drain
    reg        recording;
    reg  [7:0] drain_timer;
    wire [7:0] write_rows = {3'b0, cfg_wrlat[6:2]} + 8'd4;
    wire [7:0] past_last = index - last_index;
    wire [7:0] span_used = index - span_hold;
    wire       reads_clear = !reads_in_flight || drain_timer >= cfg_rd_timeout;
    wire       writes_clear = recording ? (last_final && past_last >= write_rows) : chain_idle;
    wire       drain_old = recording && last_final && drain_timer >= 8'd2 && fatal_old;
    wire       drain_long = recording && last_final && drain_timer >= 8'd2 && fatal_long;
    wire       drain_power = recording && last_final && drain_timer >= 8'd2 && fatal_change;
    wire       drain_ends = alert_q && reads_clear && writes_clear;

    // The window holds 128 rows, so recording the row s + 128 would
    // overwrite row s before it is replayed.
    wire       drain_wraps = recording && span_held && span_used >= 8'd127 && !drain_ends;

    // ALERT_n still low 255 cycles after the onset of the try is fatal
    wire       drain_stuck = drain_timer == 8'hff && !alert_q;
    wire       drain_fatal = drain_old || drain_long || drain_wraps || drain_power || drain_stuck;
    wire       drain_exit = state == STATE_DRAIN && (drain_ends || drain_fatal);

    // Record idle rows from the row after the last replayed one until the
    // first accepted row, so that a later replay keeps the time across the
    // resume. Row s stays in the window while a retry can still come.
    reg  idle_pending;
    reg  idle_record;
    wire idle_advance = idle_record && !(span_held && span_used[7]);

    // count the index of the row in C2 and W2
    wire advance = c2_valid || recording || idle_advance;
    wire recording_next = first_alert || (recording && !drain_exit);
    reg  ready_before;

    assign index_next = index + {7'b0, advance};
    assign cmd_wr_en = advance;
    assign wdata_record_next = ready_before || c2_carry || recording_next;
    assign data_enable = state == STATE_RUN || state == STATE_IDLE || state == STATE_FATAL || recording || wdata_rd_en
                      || stage_replay || replay_sel;
    assign table_hold = !(state == STATE_RUN || recording);

    always @(posedge clk) begin
        if (!rst_n) begin
            index <= 8'd0;
            rows_recorded <= 8'd0;
            last_index <= 8'd0;
            pin_index <= 8'd0;
            ready_before <= 1'b0;
        end else begin
            index <= index_next;
            if (advance && rows_recorded != 8'hff)
                rows_recorded <= rows_recorded + 8'd1;
            if (c2_valid)
                last_index <= index;
            pin_index <= replay_sel ? replay_index : index;
            ready_before <= sch_ready;
        end
    end

    // sequencer counters
    reg        step_first;
    reg  [9:0] wait_count;
    reg  [1:0] rebuild_wait;
    reg  [4:0] retry_count;
    reg  [13:0] refresh_timer;
    reg  [7:0] refresh_owed;
    reg  [7:0] refresh_left;
    reg  [6:0] since_act;
    reg        first_act;
    reg  [2:0] fatal_cause;
    reg  [6:0] act_age;
    reg  [9:0] ref_age;
    reg        refresh_leaving;

    wire       stalled = (state != STATE_RUN || resuming) && state != STATE_FATAL && state != STATE_IDLE;
    wire       refresh_tick = stalled && cfg_trefi != 14'd0 && refresh_timer == cfg_trefi - 14'd1;
    wire       act_allowed = reopen_valid && (first_act || since_act >= {3'b0, cfg_act_gap});
    wire       replay_ready = reopen_done && since_act + 7'd2 >= {1'b0, cfg_reopen_wait};
    wire       send_refresh = state == STATE_REFRESH && step_first && !retry_alert;
    wire       refresh_left_pins = refresh_leaving && alert_q;

    // The precharge all follows the last ACT that left by REOPEN_WAIT + 1
    // rows and the last refresh by TRFC + 1 rows, which cover tRAS and tRFC.
    wire       act_clear = {1'b0, act_age} + 8'd2 >= {2'b0, cfg_reopen_wait};
    wire       ref_clear = {1'b0, ref_age} + 11'd2 >= {1'b0, cfg_trfc};
    wire       retry_fatal = retry_count + 5'd1 > {1'b0, cfg_retry_limit};

    // Ready rises only once a row accepted in the next cycle leaves TRFC + 1
    // cycles after the last refresh on the pins, the replayed ones included.
    // That row leaves 4 cycles after this one. The age misses a refresh on
    // the pins in this cycle, but at a resume the rows after row L are idle.
    assign     refresh_settled = {1'b0, ref_age} + 11'd4 >= {1'b0, cfg_trfc};

    wire       resume = !retry_alert && !resuming && ((state == STATE_GUARD && wait_count == 10'd1)
                                         || (state == STATE_REPLAY && stage_replay && stage_last && cfg_guard == 8'd0));

    assign reopen_next = state == STATE_REOPEN && act_allowed && !retry_alert;

    // The locator is armed from the cycle after the precharge-all row is
    // formed. While that row waits for ALERT_n high, tRAS and tRFC, an
    // alert is absorbed into the drain, as in the rebuild.
    assign armed = state == STATE_RUN || (state == STATE_PRECHARGE && !step_first) || state == STATE_REFRESH
                || state == STATE_REOPEN || state == STATE_REPLAY || state == STATE_GUARD;

    // status counters
    reg [15:0] parity_alerts;
    reg [15:0] crc_alerts;
    reg [15:0] retries;
    reg [15:0] recoveries;
    reg [7:0]  last_alert_index;
    reg [7:0]  last_alert_span;
    reg [7:0]  last_alert_last;
    reg        last_alert_parity;
    reg [6:0]  last_alert_width;

    // step the sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            run <= 1'b0;
            hold_cs <= 1'b1;
            hold_first <= 1'b0;
            source_sequencer <= 1'b1;
            seq_command <= COMMAND_NONE;
            recording <= 1'b0;
            last_final <= 1'b0;
            span_held <= 1'b0;
            drain_timer <= 8'd0;
            step_first <= 1'b0;
            wait_count <= 10'd0;
            rebuild_wait <= 2'd0;
            retry_count <= 5'd0;
            refresh_timer <= 14'd0;
            refresh_owed <= 8'd0;
            refresh_left <= 8'd0;
            since_act <= 7'd0;
            first_act <= 1'b0;
            fatal_cause <= 3'd0;
            walk_start <= 1'b0;
            reopen_start <= 1'b0;
            replay_start <= 1'b0;
            mark_span <= 1'b0;
            reading <= 1'b0;
            reading_walk <= 1'b0;
            sweep_hold <= 1'b0;
            resuming <= 1'b0;
            idle_pending <= 1'b0;
            idle_record <= 1'b0;
            act_age <= 7'h7f;
            ref_age <= 10'h3ff;
            refresh_leaving <= 1'b0;
        end else begin
            // send an idle row unless the state sends something
            run <= 1'b0;
            hold_cs <= 1'b1;
            hold_first <= 1'b0;
            source_sequencer <= 1'b1;
            seq_command <= COMMAND_NONE;
            walk_start <= 1'b0;
            reopen_start <= 1'b0;
            replay_start <= 1'b0;
            mark_span <= onset;
            recording <= recording_next;

            if (mark_span && !span_held) begin
                span_hold <= span_start;
                orphan_hold <= span_orphan;
                span_held <= 1'b1;
            end

            if ((state == STATE_DRAIN || state == STATE_REBUILD || state == STATE_PRECHARGE) && drain_timer != 8'hff)
                drain_timer <= drain_timer + 8'd1;

            // time the last activate and refresh on the pins
            if (pin_act)
                act_age <= 7'd0;
            else if (act_age != 7'h7f)
                act_age <= act_age + 7'd1;
            if (pin_ref)
                ref_age <= 10'd0;
            else if (ref_age != 10'h3ff)
                ref_age <= ref_age + 10'd1;

            // idle rows from the row after row D
            idle_pending <= state == STATE_REPLAY && stage_replay && stage_last && !retry_alert;
            idle_record <= (idle_pending || idle_record) && !onset && !(span_held && span_used[7]);

            // count the refreshes owed since the freeze
            if (!stalled || refresh_tick)
                refresh_timer <= 14'd0;
            else
                refresh_timer <= refresh_timer + 14'd1;
            if (!stalled)
                refresh_owed <= 8'd0;
            else if (refresh_tick && !refresh_left_pins && refresh_owed != 8'hff)
                refresh_owed <= refresh_owed + 8'd1;
            else if (refresh_left_pins && !refresh_tick)
                refresh_owed <= refresh_owed - 8'd1;

            // A refresh row counts once it leaves ungated
            refresh_leaving <= send_refresh;

            // read the window one row a cycle
            if (reading) begin
                read_position <= read_position + 8'd1;
                if (read_position == read_end)
                    reading <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (cfg_valid) begin
                        state <= STATE_RUN;
                        run <= 1'b1;
                        hold_cs <= 1'b0;
                        source_sequencer <= 1'b0;
                    end
                end

                STATE_RUN: begin
                    if (first_alert) begin
                        state <= STATE_DRAIN;
                        last_final <= 1'b0;
                        span_held <= 1'b0;
                        drain_timer <= 8'd0;
                    end else begin
                        run <= 1'b1;
                        hold_cs <= 1'b0;
                        source_sequencer <= 1'b0;
                    end
                end

                STATE_DRAIN: begin
                    if (recording && !c2_valid)
                        last_final <= 1'b1;
                    if (drain_fatal) begin
                        state <= STATE_FATAL;
                        fatal_cause <= drain_old ? CAUSE_OLD
                                     : (drain_long || drain_wraps || drain_stuck) ? CAUSE_LONG
                                     : CAUSE_POWER;
                    end else if (drain_ends) begin
                        state <= STATE_REBUILD;
                        walk_start <= 1'b1;
                        reading <= 1'b1;
                        reading_walk <= 1'b1;
                        read_position <= span_hold;
                        rebuild_wait <= 2'd0;
                    end
                end

                // After the walk the table needs two more cycles to take
                // its last row, then the reopen list is formed.
                STATE_REBUILD: begin
                    if (walk_done)
                        rebuild_wait <= 2'd1;
                    else if (rebuild_wait == 2'd1)
                        rebuild_wait <= 2'd2;
                    if (rebuild_wait == 2'd2) begin
                        state <= STATE_PRECHARGE;
                        step_first <= 1'b1;
                        reopen_start <= 1'b1;
                    end
                end

                STATE_PRECHARGE: begin
                    if (step_first) begin
                        if (drain_stuck) begin
                            state <= STATE_FATAL;
                            fatal_cause <= CAUSE_LONG;
                        end else if (alert_q && act_clear && ref_clear) begin
                            hold_cs <= 1'b0;
                            seq_command <= COMMAND_PRE;
                            step_first <= 1'b0;
                            wait_count <= {4'b0, cfg_trp};
                            if (cfg_trp == 6'd0) begin
                                step_first <= 1'b1;
                                state <= refresh_owed != 8'd0 ? STATE_REFRESH : STATE_REOPEN;
                                refresh_left <= refresh_owed;
                            end
                        end
                    end else if (wait_count == 10'd1) begin
                        step_first <= 1'b1;
                        state <= refresh_owed != 8'd0 ? STATE_REFRESH : STATE_REOPEN;
                        refresh_left <= refresh_owed;
                    end else begin
                        wait_count <= wait_count - 10'd1;
                    end
                end

                STATE_REFRESH: begin
                    if (step_first) begin
                        hold_cs <= 1'b0;
                        seq_command <= COMMAND_REF;
                        refresh_left <= refresh_left - 8'd1;
                        step_first <= 1'b0;
                        wait_count <= cfg_trfc;
                        if (cfg_trfc == 10'd0) begin
                            step_first <= refresh_left != 8'd1;
                            if (refresh_left == 8'd1)
                                state <= STATE_REOPEN;
                        end
                    end else if (wait_count == 10'd1) begin
                        step_first <= refresh_left != 8'd0;
                        if (refresh_left == 8'd0)
                            state <= STATE_REOPEN;
                    end else begin
                        wait_count <= wait_count - 10'd1;
                    end
                end

                // Start reading the windows early enough that the first
                // replayed row leaves REOPEN_WAIT rows after the last ACT.
                STATE_REOPEN: begin
                    if (act_allowed) begin
                        hold_cs <= 1'b0;
                        seq_command <= COMMAND_ACT;
                        seq_rank <= reopen_rank;
                        seq_bank <= reopen_bank;
                        seq_row <= reopen_row;
                        since_act <= 7'd1;
                        first_act <= 1'b0;
                    end else if (since_act != 7'h7f) begin
                        since_act <= since_act + 7'd1;
                    end
                    if (replay_ready) begin
                        state <= STATE_REPLAY;
                        replay_start <= 1'b1;
                        reading <= 1'b1;
                        reading_walk <= 1'b0;
                        read_position <= span_hold;
                        sweep_hold <= 1'b0;
                    end
                end

                STATE_REPLAY: begin
                    if (stage_replay && stage_last) begin
                        state <= cfg_guard == 8'd0 ? STATE_RUN : STATE_GUARD;
                        wait_count <= {2'b0, cfg_guard};
                    end
                end

                STATE_GUARD: begin
                    if (wait_count == 10'd1)
                        state <= STATE_RUN;
                    else
                        wait_count <= wait_count - 10'd1;
                end

                default: begin
                end
            endcase

            // Count the reopen spacing from the row before the step, so
            // that without any ACT the wait is REOPEN_WAIT rows.
            if (state != STATE_REOPEN) begin
                since_act <= 7'd1;
                first_act <= 1'b1;
            end

            if (resume)
                resuming <= 1'b1;
            if (resumed) begin
                resuming <= 1'b0;
                retry_count <= 5'd0;
                span_held <= 1'b0;
            end

            // retry on an alert from the precharge to the end of the guard
            if (retry_alert) begin
                run <= 1'b0;
                hold_cs <= 1'b1;
                source_sequencer <= 1'b1;
                seq_command <= COMMAND_NONE;
                reopen_start <= 1'b0;
                replay_start <= 1'b0;
                resuming <= 1'b0;
                if (retry_count != 5'h1f)
                    retry_count <= retry_count + 5'd1;
                drain_timer <= 8'd0;
                if (retry_fatal) begin
                    state <= STATE_FATAL;
                    fatal_cause <= CAUSE_RETRY;
                end else begin
                    state <= STATE_DRAIN;
                end
                if (!reading_walk || (state == STATE_REOPEN && replay_ready))
                    sweep_hold <= 1'b1;
            end

            // Pass replayed rows to C3 as they leave the window, the
            // orphan second half of row s deselected.
            if (stage_replay) begin
                source_sequencer <= 1'b0;
                hold_cs <= stage_idle || sweep_hold || onset || state == STATE_FATAL;
                hold_first <= orphan_hold && stage_index == span_hold;
                seq_command <= COMMAND_NONE;
            end
        end
    end

    // follow each read to the cycle its row reaches C3
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_rd_en <= 1'b0;
            wdata_rd_en <= 1'b0;
            stage_walk <= 1'b0;
            stage_replay <= 1'b0;
            walk_valid <= 1'b0;
            walk_last <= 1'b0;
            walk_done <= 1'b0;
            replay_sel <= 1'b0;
        end else begin
            cmd_rd_en <= reading;
            wdata_rd_en <= reading && !reading_walk;
            stage_walk <= cmd_rd_en && read_walk;
            stage_replay <= wdata_rd_en;
            walk_valid <= stage_walk;
            walk_last <= stage_walk && stage_last;
            walk_done <= walk_valid && walk_last;
            replay_sel <= stage_replay;
        end
    end

    assign rd_index = read_full[6:0];

    always @(posedge clk) begin
        read_full <= read_position;
        read_walk <= reading_walk;
        read_last <= read_position == read_end;
        read_idle <= read_offset > last_offset;
        stage_last <= read_last;
        stage_idle <= read_idle;
        stage_index <= read_full;
        replay_index <= stage_index;
    end

    // log alerts and count recoveries
    always @(posedge clk) begin
        if (!rst_n) begin
            parity_alerts <= 16'd0;
            crc_alerts <= 16'd0;
            retries <= 16'd0;
            recoveries <= 16'd0;
            last_alert_index <= 8'd0;
            last_alert_span <= 8'd0;
            last_alert_last <= 8'd0;
            last_alert_parity <= 1'b0;
            last_alert_width <= 7'd0;
        end else begin
            if (pulse_done && class_parity && parity_alerts != 16'hffff)
                parity_alerts <= parity_alerts + 16'd1;
            if (pulse_done && !class_parity && crc_alerts != 16'hffff)
                crc_alerts <= crc_alerts + 16'd1;
            if (retry_alert && retries != 16'hffff)
                retries <= retries + 16'd1;
            if (resumed && recoveries != 16'hffff)
                recoveries <= recoveries + 16'd1;
            if (mark_span) begin
                last_alert_index <= onset_index;
                last_alert_span <= span;
            end
            if (recording)
                last_alert_last <= last_index;
            if (pulse_done) begin
                last_alert_parity <= class_parity;
                last_alert_width <= pulse_width[7] ? 7'h7f : pulse_width[6:0];
            end
        end
    end

    assign status[31:0] = {21'b0, unexpected, overflow, cfg_valid, fatal_cause, fatal, state};
    assign status[63:32] = {crc_alerts, parity_alerts};
    assign status[95:64] = {recoveries, retries};
    assign status[127:96] = {last_alert_width, last_alert_parity, last_alert_last, last_alert_span, last_alert_index};

endmodule
