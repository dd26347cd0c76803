module ring_if (
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    output logic        ring_out,
    output logic        request,
    output logic [47:0] request_frame,
    input  logic        core_ack,
    input  logic        core_ready,
    input  logic [33:0] response
);

    logic        frame_clk;
    logic        held_clk;
    logic [47:0] frame;
    logic        ack_sync;
    logic        ready_sync;
    logic        open;
    logic        accept;
    logic        refuse;
    logic        answer;

    sync_2ff u_ack_sync (
        .clk (ring_clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    sync_2ff u_ready_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (ready_sync)
    );

    // an access stays open until the acknowledge has fallen again, and a core in reset never
    // acknowledges, so the ring answers not ready itself
    assign open = request | ack_sync;
    assign accept = ring_update & ~ring_shift & ~open & (frame[47] ^ frame[46]);
    assign answer = request & ~ring_shift & (ack_sync | ~ready_sync);

    // The ready flag lags the core by its synchronizer. A request is refused while it reads low,
    // so that a core just out of reset never executes an access that the ring answers not ready.
    assign refuse = accept & ~ready_sync;

    clock_gate u_frame_gate (
        .clk         (ring_clk),
        .rst_n       (rst_n),
        .enable      (ring_shift | ring_update | answer),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n)
            frame <= {2'b10, 46'd0};
        else if (ring_shift)
            frame <= {frame[46:0], ring_in};
        else if (answer && ack_sync)
            frame <= {response[33:32], request_frame[45:32], response[31:0]};
        else if (answer)
            frame <= {2'b10, request_frame[45:32], 32'd0};
        else if (refuse)
            frame <= {2'b10, frame[45:32], 32'd0};
        else if (accept)
            frame[47:46] <= 2'b00;
    end

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n)
            request <= 1'b0;
        else if (accept && !refuse)
            request <= 1'b1;
        else if (answer)
            request <= 1'b0;
    end

    // held request, never reset and never clocked in reset: the core may be sampling it across a
    // ring reset
    clock_gate u_held_gate (
        .clk         (ring_clk),
        .rst_n       (1'b1),
        .enable      (accept & rst_n),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk)
        request_frame <= frame;

    assign ring_out = frame[47];

endmodule
