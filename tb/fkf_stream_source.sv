// ==========================================================================
// fkf_stream_source.sv: valid/ready beat source with random gaps
// ==========================================================================

`timescale 1ns / 1ps

module fkf_stream_source (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready,
    output logic        valid,
    output logic [63:0] data,
    output logic        last
);

    real skew         = 1.0;
    int  idle_percent = 0;
    int  idle_longest = 6;
    int  long_percent = 0;
    int  long_longest = 300;
    int  sent         = 0;

    initial drop();

    // The neighbor resets its own stream state with rst_n
    always @(negedge rst_n) valid = 1'b0;

    task automatic drop();
        valid = 1'b0;
        data  = {$urandom, $urandom};
        last  = 1'($urandom);
    endtask

    // Offers one beat at once, or after a random gap, and returns an edge
    // plus skew after it is taken with valid left high. The caller drops
    // valid when no beat follows at once.
    task automatic send(input logic [63:0] beat, input logic beat_last, output bit aborted);
        aborted = 0;
        if (!rst_n) begin
            aborted = 1;
            return;
        end

        if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
            drop();
            repeat ((long_percent > 0 && $urandom_range(99) < long_percent)
                    ? $urandom_range(long_longest, 20) : $urandom_range(idle_longest, 1)) begin
                @(posedge clk);
                #(skew);
                if (!rst_n) begin
                    aborted = 1;
                    return;
                end
            end
        end

        data  = beat;
        last  = beat_last;
        valid = 1'b1;
        do begin
            @(posedge clk);
            if (!rst_n) begin
                drop();
                aborted = 1;
                return;
            end
        end while (!ready);
        sent++;
        #(skew);
    endtask

endmodule
