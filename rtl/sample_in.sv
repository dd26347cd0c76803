module sample_in #(
    parameter int LANES = 12
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic [15:0]            s_axis_tdata,
    input  logic                   s_axis_tvalid,
    input  logic                   period_strobe,
    input  logic                   enable,
    input  logic                   filling,
    input  logic [LANES-1:0]       lane_clock_enable,
    input  logic                   coarse_clock_enable,
    output logic [LANES-1:0][17:0] lane_sample,
    output logic [3:0][17:0]       coarse_sample,
    output logic [17:0]            sum_sample,
    output logic                   active,
    output logic                   prepare,
    output logic                   running,
    output logic                   period_start,
    output logic                   sync_error
);

    typedef enum logic [1:0] {
        OFF,
        PREP,
        SEEK,
        RUN
    } align_state_t;

    align_state_t state;
    logic [1:0]   prep_count;
    logic [7:0]   chip;
    logic         front_clk;
    logic         front_enable;
    logic         coarse_clk;
    logic         sum_clk;

    logic [15:0]  port_data;
    logic         port_valid;
    logic         port_strobe;

    logic         first_copy;
    logic         first_operand;
    logic         misplaced;
    logic         forward_valid;
    logic         forward_first;
    logic [17:0]  forward;

    // port register and alignment run while the engine is on or a flag is in flight
    assign front_enable = (enable & ~filling) | (state != OFF) | first_copy | first_operand | period_start;

    clock_gate u_front_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (front_enable),
        .test_enable (test_enable),
        .gated_clk   (front_clk)
    );

    always_ff @(posedge front_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_data <= '0;
            port_valid <= 1'b0;
            port_strobe <= 1'b0;
        end else begin
            port_data <= s_axis_tdata;
            port_valid <= s_axis_tvalid;
            port_strobe <= period_strobe;
        end
    end

    // alignment
    assign misplaced = (state == RUN) & port_valid & (port_strobe != (chip == 8'd0));
    assign forward_valid = enable & port_valid & (((state == SEEK) & port_strobe) | ((state == RUN) & ~misplaced));
    assign forward_first = forward_valid & ((state == SEEK) | (chip == 8'd0));
    assign forward = {forward_first, forward_valid, port_data};

    always_ff @(posedge front_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OFF;
            prep_count <= '0;
            chip <= '0;
            sync_error <= 1'b0;
            prepare <= 1'b0;
        end else begin
            sync_error <= misplaced & enable;
            prepare <= 1'b0;
            if (!enable | misplaced) begin
                state <= OFF;
            end else begin
                case (state)
                    OFF: begin
                        // the cycle after a sync error still sees the old ENABLE
                        if (!filling && !sync_error) begin
                            state <= PREP;
                            prepare <= 1'b1;
                        end
                        prep_count <= '0;
                    end
                    PREP: begin
                        prep_count <= prep_count + 2'd1;
                        if (prep_count == 2'd3)
                            state <= SEEK;
                    end
                    SEEK: begin
                        if (port_valid && port_strobe) begin
                            state <= RUN;
                            chip <= 8'd1;
                        end
                    end
                    RUN: begin
                        if (port_valid)
                            chip <= (chip == 8'd254) ? 8'd0 : chip + 8'd1;
                    end
                endcase
            end
        end
    end

    // first-sample flag down the distribution and operand stages
    always_ff @(posedge front_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_copy <= 1'b0;
            first_operand <= 1'b0;
            period_start <= 1'b0;
        end else begin
            first_copy <= forward_first;
            first_operand <= first_copy;
            period_start <= first_operand & (state == RUN);
        end
    end

    assign active = state != OFF;
    assign running = state == RUN;

    // Regional copies of the sample bus, one for each lane. A copy in use loads only while it or
    // the port side holds a valid sample, so that it stands still between samples.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_copy
        logic        copy_clk;
        logic [17:0] copy;

        clock_gate u_copy_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (lane_clock_enable[lane] & (forward_valid | copy[16])),
            .test_enable (test_enable),
            .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk or negedge rst_n) begin
            if (!rst_n)
                copy <= '0;
            else
                copy <= forward;
        end

        assign lane_sample[lane] = copy;
    end

    // one copy for the period sum of the lanes
    clock_gate u_sum_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      ((|lane_clock_enable) & (forward_valid | sum_sample[16])),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n)
            sum_sample <= '0;
        else
            sum_sample <= forward;
    end

    // four copies for the coarse bank, four lags each
    clock_gate u_coarse_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (coarse_clock_enable & (forward_valid | coarse_sample[0][16])),
        .test_enable (test_enable),
        .gated_clk   (coarse_clk)
    );

    always_ff @(posedge coarse_clk or negedge rst_n) begin
        if (!rst_n)
            coarse_sample <= '0;
        else
            coarse_sample <= {4{forward}};
    end

endmodule
