module report_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        commit,
    output logic        buffer_read,
    output logic [7:0]  buffer_addr,
    input  logic        buffer_grant,
    input  logic [63:0] buffer_rdata,
    output logic [7:0]  head,
    output logic [8:0]  count,
    output logic [7:0]  tail,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready
);

    logic        out_clk;
    logic        granted;
    logic [1:0]  pending;
    logic [1:0]  pending_last;
    logic        arriving;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        pop;
    logic [2:0]  held;
    logic        busy;

    assign granted = buffer_read & buffer_grant;
    assign arriving = pending[1];
    assign pop = m_axis_tvalid & m_axis_tready;
    assign tail = head + count[7:0];
    assign held = 3'(m_axis_tvalid) + 3'(skid_valid) + 3'(buffer_read) + 3'(pending[0]) + 3'(pending[1]);
    assign busy = (count != 9'd0) | commit | (held != 3'd0);

    clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (busy),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    // buffer queue and reads, at most two words held or in flight
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            count <= '0;
            buffer_read <= 1'b0;
            buffer_addr <= '0;
            pending <= '0;
            pending_last <= '0;
        end else begin
            pending <= {pending[0], granted};
            pending_last <= {pending_last[0], buffer_addr[0]};
            if (granted) begin
                head <= head + 8'd1;
                buffer_read <= 1'b0;
            end else if (!buffer_read && count != 9'd0 && held < 3'd2) begin
                buffer_read <= 1'b1;
                buffer_addr <= head;
            end
            count <= count - 9'(granted) + (commit ? 9'd2 : 9'd0);
        end
    end

    // output register and skid register
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= '0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            skid_valid <= 1'b0;
            skid_data <= '0;
            skid_last <= 1'b0;
        end else if (!m_axis_tvalid || pop) begin
            if (skid_valid) begin
                m_axis_tdata <= skid_data;
                m_axis_tlast <= skid_last;
                m_axis_tvalid <= 1'b1;
                skid_valid <= arriving;
                skid_data <= buffer_rdata;
                skid_last <= pending_last[1];
            end else begin
                m_axis_tdata <= buffer_rdata;
                m_axis_tlast <= pending_last[1];
                m_axis_tvalid <= arriving;
            end
        end else if (arriving) begin
            skid_valid <= 1'b1;
            skid_data <= buffer_rdata;
            skid_last <= pending_last[1];
        end
    end

endmodule
