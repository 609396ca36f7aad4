module tmu_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n,
    output wire rst_sync_n
);

    // asynchronous assertion, synchronous release
    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // synchronous copy for the SRAM pin registers
    reg sync_q;

    always @(posedge clk) begin
        sync_q <= stage2_q;
    end

    // scan takes the resets straight from the pin
    assign rst_n = test_mode ? rst_in_n : stage2_q;
    assign rst_sync_n = test_mode ? rst_in_n : sync_q;

endmodule
