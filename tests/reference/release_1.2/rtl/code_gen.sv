module code_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [7:0]  poly,
    input  logic [7:0]  seed,
    input  logic        start,
    output logic        filling,
    output logic        fill_done,
    output logic        table_write,
    output logic [7:0]  table_addr,
    output logic [15:0] table_wdata
);

    logic       fill_clk;
    logic [7:0] index;
    logic [7:0] history;
    logic [8:0] step;
    logic [7:0] word;
    logic       repeat_word;
    logic       chip;

    clock_gate u_fill_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (filling | start | fill_done),
        .test_enable (test_enable),
        .gated_clk   (fill_clk)
    );

    // chip n of the period, restarted from SEED at n = 255 so that the table wraps for any POLY
    assign chip = (index < 8'd8) ? seed[index[2:0]] : ^(poly & history);

    // step n shifts in chip n mod 255, so table_wdata holds word (-n) mod 255 from n = 15 on,
    // and word 0 is written twice, the second time as word 255
    always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b1;
            fill_done <= 1'b0;
            index <= '0;
            history <= '0;
            step <= '0;
            word <= 8'd240;
            repeat_word <= 1'b0;
            table_write <= 1'b0;
            table_addr <= '0;
            table_wdata <= '0;
        end else if (start) begin
            filling <= 1'b1;
            fill_done <= 1'b0;
            index <= '0;
            step <= '0;
            word <= 8'd240;
            repeat_word <= 1'b0;
            table_write <= 1'b0;
        end else if (!filling) begin
            fill_done <= 1'b0;
            table_write <= 1'b0;
        end else if (repeat_word) begin
            repeat_word <= 1'b0;
            table_addr <= 8'd255;
        end else if (step == 9'd270) begin
            filling <= 1'b0;
            fill_done <= 1'b1;
            table_write <= 1'b0;
        end else begin
            index <= (index == 8'd254) ? 8'd0 : index + 8'd1;
            history <= {history[6:0], chip};
            table_wdata <= {table_wdata[14:0], chip};
            step <= step + 9'd1;
            table_write <= step >= 9'd15;
            if (step >= 9'd15) begin
                table_addr <= word;
                word <= (word == 8'd0) ? 8'd254 : word - 8'd1;
            end
            repeat_word <= step == 9'd255;
        end
    end

endmodule
