// Alert locator

module rre_alert_locator (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       alert_q,
    input  wire [7:0] pin_index,
    input  wire       c2_valid,
    input  wire       c2_carry,
    input  wire       c2_change,
    input  wire       c2_wake,
    input  wire [7:0] c2_index,
    input  wire       armed,
    input  wire [7:0] last_index,
    input  wire       last_final,
    input  wire [7:0] rows_recorded,

    input  wire [6:0] cfg_par_lat_max,
    input  wire [6:0] cfg_crc_lat_max,
    input  wire [7:0] cfg_crc_pulse_max,
    input  wire [6:0] cfg_span_limit,

    output wire       onset,
    output reg  [7:0] onset_index,
    output reg  [7:0] span_start,
    output reg        span_orphan,
    output wire       pulse_done,
    output reg  [7:0] pulse_width,
    output wire       class_parity,
    output reg        fatal_old,
    output wire       fatal_long,
    output reg        fatal_change
);

    // detect the onset and measure the pulse
    reg alert_before;
    reg in_pulse;
    reg pulse_over;

    // A width past the counter's 255 is always parity
    assign onset = armed && !alert_q && alert_before;
    assign pulse_done = in_pulse && alert_q;
    assign class_parity = pulse_over || pulse_width > cfg_crc_pulse_max;

    always @(posedge clk) begin
        if (!rst_n) begin
            alert_before <= 1'b1;
            in_pulse <= 1'b0;
            pulse_width <= 8'd0;
            pulse_over <= 1'b0;
        end else begin
            alert_before <= alert_q;
            if (onset) begin
                in_pulse <= 1'b1;
                pulse_width <= 8'd1;
                pulse_over <= 1'b0;
            end else if (in_pulse) begin
                if (alert_q)
                    in_pulse <= 1'b0;
                else if (pulse_width != 8'hff)
                    pulse_width <= pulse_width + 8'd1;
                else
                    pulse_over <= 1'b1;
            end
        end
    end

    // record the rows whose slot 3 starts a two-cycle command
    reg [127:0] straddle;

    always @(posedge clk) begin
        if (!rst_n)
            straddle <= 128'b0;
        else
            straddle[c2_index[6:0]] <= c2_valid && c2_carry;
    end

    // The older of the two span starts uses the larger latency. Both
    // candidates are formed every cycle from the pins index, so that the
    // onset only has to choose between them.
    reg  [6:0] latest;
    reg  [7:0] pin_index_before;
    reg  [7:0] candidate;
    reg  [7:0] candidate_back;
    reg  [7:0] candidate_back_two;

    always @(posedge clk) begin
        latest <= cfg_par_lat_max > cfg_crc_lat_max ? cfg_par_lat_max : cfg_crc_lat_max;
        pin_index_before <= pin_index;
        candidate <= pin_index - {1'b0, latest};
        candidate_back <= pin_index - {1'b0, latest} - 8'd1;
        candidate_back_two <= pin_index - {1'b0, latest} - 8'd2;
    end

    // Move back one row when row s begins with a second half, and only
    // once. A second half still in slot 0 of the new row s is an orphan.
    always @(posedge clk) begin
        if (!rst_n) begin
            onset_index <= 8'd0;
            span_start <= 8'd0;
            span_orphan <= 1'b0;
        end else if (onset) begin
            onset_index <= pin_index_before;
            span_start <= straddle[candidate_back[6:0]] ? candidate_back : candidate;
            span_orphan <= straddle[candidate_back[6:0]] && straddle[candidate_back_two[6:0]];
        end
    end

    // check the span against the first row and the limit
    wire [7:0] span_age = c2_index - span_start;
    wire [7:0] span_length = last_index - span_start;

    // Cap the span limit at 54 rows. The write tracker looks back 52 rows
    // only, which covers every write reach while L - s stays within 54.
    reg [5:0] span_bound;

    always @(posedge clk) begin
        span_bound <= cfg_span_limit > 7'd54 ? 6'd54 : cfg_span_limit[5:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            fatal_old <= 1'b0;
        else
            fatal_old <= rows_recorded != 8'hff && span_age > rows_recorded;
    end

    assign fatal_long = last_final && span_length > {2'b0, span_bound};

    // Keep the row of the last power state change. It is dropped once it
    // is 128 rows old, since no span reaches that far.
    reg  [7:0] change_index;
    reg        change_valid;
    wire [7:0] change_age = c2_index - change_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            change_index <= 8'd0;
            change_valid <= 1'b0;
        end else if (c2_valid && c2_change) begin
            change_index <= c2_index;
            change_valid <= 1'b1;
        end else if (change_age == 8'd128) begin
            change_valid <= 1'b0;
        end
    end

    // Keep the row of the last power-down exit apart. Two exits in a span
    // have an entry between them, so the last one is enough.
    reg  [7:0] wake_index;
    reg        wake_valid;
    wire [7:0] wake_age = c2_index - wake_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_index <= 8'd0;
            wake_valid <= 1'b0;
        end else if (c2_valid && c2_wake) begin
            wake_index <= c2_index;
            wake_valid <= 1'b1;
        end else if (wake_age == 8'd128) begin
            wake_valid <= 1'b0;
        end
    end

    // A power-down exit older than row I - PAR_LAT_MAX - 1 was executed,
    // since no parity error reaches back that far, and replays as a NOP.
    reg  [7:0] reach;
    reg  [7:0] reach_start;
    wire [7:0] reach_age = c2_index - reach_start;

    always @(posedge clk) begin
        reach <= pin_index - {1'b0, cfg_par_lat_max} - 8'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            reach_start <= 8'd0;
        else if (onset)
            reach_start <= reach;
    end

    always @(posedge clk) begin
        if (!rst_n)
            fatal_change <= 1'b0;
        else
            fatal_change <= (change_valid && change_age <= span_age)
                         || (wake_valid && wake_age <= span_age && wake_age <= reach_age);
    end

endmodule
