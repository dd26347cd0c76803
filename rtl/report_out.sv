// A read of the 256-word buffer arrives one cycle after it, of the 512-word buffer two cycles after.
module report_out #(
    parameter int WORDS = 256,
    parameter int AW = $clog2(WORDS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        commit,
    output logic        buffer_read,
    output logic [AW-1:0] buffer_addr,
    input  logic        buffer_grant,
    input  logic [63:0] buffer_rdata,
    output logic [AW-1:0] head,
    output logic [AW:0] count,
    output logic        room,
    output logic [AW-1:0] tail,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready
);

    localparam int READ_CYCLES = (WORDS > 256) ? 2 : 1;

    logic        out_clk;
    logic        granted;
    logic [READ_CYCLES:0] pending;
    logic [READ_CYCLES:0] pending_last;
    logic        arriving;
    logic        arriving_last;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        pop;
    logic [2:0]  held;
    logic [2:0]  held_deep;
    logic        skid_take;
    logic        skid_refill;
    logic [63:0] skid_next_data;
    logic        skid_next_last;
    logic        busy;
    logic [AW:0] count_next;
    logic [AW-1:0] head_next;

    assign granted = buffer_read & buffer_grant;
    assign arriving = pending[READ_CYCLES];
    assign arriving_last = pending_last[READ_CYCLES];
    assign pop = m_axis_tvalid & m_axis_tready;
    assign held = 3'(m_axis_tvalid) + 3'(skid_valid) + 3'(buffer_read) + 3'(pending[0]) + 3'(pending[1]) + held_deep;
    assign busy = (count != '0) | commit | (held != 3'd0);

    assign head_next = head + AW'(granted);
    assign count_next = count - (AW+1)'(granted) + (commit ? (AW+1)'(2) : '0);

    // The period processor across the die reads the room and the tail of the queue. Both are
    // registered here from the queue's next state, so that they equal the figures of the current
    // queue without an adder and a compare on the long wire.
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b1;
            tail <= '0;
        end else begin
            room <= count_next <= (AW+1)'(WORDS - 2);
            tail <= head_next + count_next[AW-1:0];
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (busy),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    // buffer queue and reads, at most two words held or in flight, three with the 512-word buffer
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            count <= '0;
            buffer_read <= 1'b0;
            buffer_addr <= '0;
            pending <= '0;
            pending_last <= '0;
        end else begin
            pending <= {pending[READ_CYCLES-1:0], granted};
            pending_last <= {pending_last[READ_CYCLES-1:0], buffer_addr[0]};
            if (granted) begin
                head <= head_next;
                buffer_read <= 1'b0;
            end else if (!buffer_read && count != '0 && held < 3'(READ_CYCLES + 1)) begin
                buffer_read <= 1'b1;
                buffer_addr <= head;
            end
            count <= count_next;
        end
    end

    // Output bank. m_axis_tready must act at the edge that takes a beat, so it cannot pass through a
    // register first. It reaches the bank only through the enable of the bank's own clock gate, which
    // stands at the channel's mouth: the bank takes its next word whenever the queue is busy and no
    // beat waits or the waiting one is taken. The gate also opens while the core is in reset (the
    // clock_gate cell's own term), so that the bank is cleared with a stalled beat in it, and with no
    // beat waiting it opens whatever m_axis_tready does, so that m_axis_tvalid rises while the
    // receiver waits for it.
    logic beat_clk;
    logic beat_advance;

    assign beat_advance = busy & (~m_axis_tvalid | m_axis_tready);

    clock_gate u_beat_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (beat_advance),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= '0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (skid_valid) begin
            m_axis_tdata <= skid_data;
            m_axis_tlast <= skid_last;
            m_axis_tvalid <= 1'b1;
        end else begin
            m_axis_tdata <= buffer_rdata;
            m_axis_tlast <= arriving_last;
            m_axis_tvalid <= arriving;
        end
    end

    // skid register's valid bit
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (!m_axis_tvalid || pop) begin
            if (skid_valid)
                skid_valid <= skid_refill;
        end else if (arriving) begin
            skid_valid <= 1'b1;
        end
    end

    // The skid register takes every arriving word, whatever m_axis_tready does. At most two words are
    // held or in flight, so the skid register is empty whenever a word arrives, and a word it takes
    // that the output register also takes is never read. m_axis_tready then reaches only the output
    // bank's clock gate and the skid register's valid bit.
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= '0;
            skid_last <= 1'b0;
        end else if (skid_take) begin
            skid_data <= skid_next_data;
            skid_last <= skid_next_last;
        end
    end

    // With the 512-word buffer three words may be held or in flight, so that a word leaves every
    // second cycle, and a second skid register takes a word that arrives while the first is full.
    if (READ_CYCLES > 1) begin : gen_second_skid
        logic        shift;
        logic        skid2_valid;
        logic [63:0] skid2_data;
        logic        skid2_last;

        assign shift = (~m_axis_tvalid | pop) & skid_valid;
        assign held_deep = 3'(pending[2]) + 3'(skid2_valid);
        assign skid_refill = skid2_valid | arriving;
        assign skid_take = shift ? (skid2_valid | arriving) : (arriving & ~skid_valid);
        assign skid_next_data = (shift & skid2_valid) ? skid2_data : buffer_rdata;
        assign skid_next_last = (shift & skid2_valid) ? skid2_last : arriving_last;

        always_ff @(posedge out_clk or negedge rst_n) begin
            if (!rst_n) begin
                skid2_valid <= 1'b0;
                skid2_data <= '0;
                skid2_last <= 1'b0;
            end else begin
                if (shift)
                    skid2_valid <= skid2_valid & arriving;
                else if (arriving & skid_valid)
                    skid2_valid <= 1'b1;
                if (arriving & skid_valid) begin
                    skid2_data <= buffer_rdata;
                    skid2_last <= arriving_last;
                end
            end
        end
    end else begin : gen_one_skid
        assign held_deep = 3'd0;
        assign skid_refill = arriving;
        assign skid_take = arriving;
        assign skid_next_data = buffer_rdata;
        assign skid_next_last = arriving_last;
    end

endmodule
