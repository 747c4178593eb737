module rob_core_regs (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        crossing_reset_n,
    input  wire        scan_en,
    input  wire        request,
    input  wire [1:0]  request_address,
    input  wire        request_write,
    input  wire [15:0] request_data,
    output reg         acknowledge,
    output reg  [15:0] read_data,
    input  wire [15:0] slice_done_drop,
    input  wire [7:0]  slice_issue_drop,
    output reg         clock_force
);

    reg  [15:0] done_drops;
    reg  [15:0] issue_drops;
    reg  [15:0] done_drop_stage;
    reg  [7:0]  issue_drop_stage;
    reg  [4:0]  done_drop_sum;
    reg  [3:0]  issue_drop_sum;
    reg  [4:0]  done_drop_total;
    reg  [3:0]  issue_drop_total;
    reg  [15:0] read_value;
    wire [16:0] done_drops_next;
    wire [16:0] issue_drops_next;
    wire        access;
    wire        write_force;
    wire        write_done;
    wire        write_issue;
    wire        drop_active;
    wire        crossing_gated_clk;
    wire        force_gated_clk;
    wire        drop_gated_clk;
    wire        done_gated_clk;
    wire        issue_gated_clk;
    integer     index;

    // one access for each rising request
    assign access = request & ~acknowledge;
    assign write_force = access & request_write & (request_address == 2'd0);
    assign write_done = access & request_write & (request_address == 2'd1);
    assign write_issue = access & request_write & (request_address == 2'd2);

    always @(*) begin
        case (request_address)
            2'd0: read_value = {15'd0, clock_force};
            2'd1: read_value = done_drops;
            2'd2: read_value = issue_drops;
            default: read_value = 16'd0;
        endcase
    end

    // acknowledge and read data, held until the request falls
    rob_clock_gate u_crossing_gate (
        .clk         (clk),
        .enable      ((request ^ acknowledge) | ~crossing_reset_n),
        .test_enable (scan_en),
        .gated_clk   (crossing_gated_clk)
    );

    always @(posedge crossing_gated_clk) begin
        if (!crossing_reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request;
        end
    end

    always @(posedge crossing_gated_clk) begin
        if (access) begin
            read_data <= read_value;
        end
    end

    // clock force
    rob_clock_gate u_force_gate (
        .clk         (clk),
        .enable      (write_force | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (force_gated_clk)
    );

    always @(posedge force_gated_clk) begin
        if (!reset_n) begin
            clock_force <= 1'b0;
        end else begin
            clock_force <= request_data[0];
        end
    end

    // drop pipeline, slice pulses then their sums
    assign drop_active = (|slice_done_drop)
                       | (|slice_issue_drop)
                       | (|done_drop_stage)
                       | (|issue_drop_stage)
                       | (|done_drop_sum)
                       | (|issue_drop_sum);

    rob_clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (drop_active | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (drop_gated_clk)
    );

    always @(*) begin
        done_drop_total = 5'd0;
        issue_drop_total = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            done_drop_total = done_drop_total + {3'd0, done_drop_stage[index * 2 +: 2]};
            issue_drop_total = issue_drop_total + {3'd0, issue_drop_stage[index]};
        end
    end

    always @(posedge drop_gated_clk) begin
        if (!reset_n) begin
            done_drop_stage <= 16'd0;
            issue_drop_stage <= 8'd0;
            done_drop_sum <= 5'd0;
            issue_drop_sum <= 4'd0;
        end else begin
            done_drop_stage <= slice_done_drop;
            issue_drop_stage <= slice_issue_drop;
            done_drop_sum <= done_drop_total;
            issue_drop_sum <= issue_drop_total;
        end
    end

    // saturating counters, a write wins over the increment
    assign done_drops_next = {1'b0, done_drops} + {12'd0, done_drop_sum};
    assign issue_drops_next = {1'b0, issue_drops} + {13'd0, issue_drop_sum};

    rob_clock_gate u_done_gate (
        .clk         (clk),
        .enable      ((|done_drop_sum) | write_done | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (done_gated_clk)
    );

    always @(posedge done_gated_clk) begin
        if (!reset_n) begin
            done_drops <= 16'd0;
        end else if (write_done) begin
            done_drops <= request_data;
        end else if (done_drops_next[16]) begin
            done_drops <= 16'hffff;
        end else begin
            done_drops <= done_drops_next[15:0];
        end
    end

    rob_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      ((|issue_drop_sum) | write_issue | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (issue_gated_clk)
    );

    always @(posedge issue_gated_clk) begin
        if (!reset_n) begin
            issue_drops <= 16'd0;
        end else if (write_issue) begin
            issue_drops <= request_data;
        end else if (issue_drops_next[16]) begin
            issue_drops <= 16'hffff;
        end else begin
            issue_drops <= issue_drops_next[15:0];
        end
    end

endmodule
