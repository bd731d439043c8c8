// ==========================================================================
// fkf_ahb_master.sv: AHB-Lite master and bus model for the testbench
// ==========================================================================

`timescale 1ns / 1ps

module fkf_ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic        hmastlock,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic [31:0] hrdata,
    input  logic        hresp
);

    // ======================================================================
    // Transfer list
    // ======================================================================

    localparam logic [1:0] Idle      = 2'b00;
    localparam logic [1:0] Busy      = 2'b01;
    localparam logic [1:0] NonSeq    = 2'b10;
    localparam logic [1:0] Seq       = 2'b11;
    localparam logic [2:0] Word      = 3'b010;
    localparam int         MaxList   = 128;
    localparam int         WaitLimit = 64;

    // A transfer with select low goes to another slave on the bus, which
    // stretches its data phase by other_waits cycles with hready low.
    typedef struct packed {
        logic        select;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [11:0] addr;
        logic [31:0] wdata;
        logic [3:0]  other_waits;
    } transfer_t;

    transfer_t   list [MaxList];
    int          list_count = 0;
    logic [31:0] read_data [MaxList];
    logic        response  [MaxList];
    int          waits     [MaxList];
    logic        aborted        = 1'b0;

    real         skew           = 1.0;
    int          random_percent = 0;
    int          transfer_count = 0;
    int          error_count    = 0;
    int          max_waits      = 0;
    bit          locked         = 0;

    // Bus hready follows the slave that owns the data phase
    logic        owner_dut      = 1'b0;
    logic        other_ready    = 1'b1;

    assign hready = owner_dut ? hreadyout : other_ready;

    initial begin
        drive_idle();
        hwdata = 32'h0;
    end

    task automatic fail(input string message);
        $display("BENCH FAIL ahb: %s (time %0t)", message, $time);
        $error("%s", message);
        $finish;
    endtask

    // ======================================================================
    // Bus ownership
    // ======================================================================

    task automatic lock();
        while (locked) @(posedge hclk);
        locked = 1;
    endtask

    task automatic unlock();
        locked = 0;
    endtask

    // ======================================================================
    // List building
    // ======================================================================

    task automatic clear();
        list_count = 0;
    endtask

    task automatic push(input logic select, input logic [1:0] trans, input logic write,
                        input logic [2:0] size, input logic [11:0] addr,
                        input logic [31:0] wdata, input int other_waits);
        if (list_count == MaxList) fail("transfer list overflow");
        list[list_count] = '{select: select, trans: trans, write: write, size: size,
                             addr: addr, wdata: wdata, other_waits: other_waits[3:0]};
        list_count++;
    endtask

    task automatic push_read(input logic [11:0] addr);
        push_filler();
        push(1'b1, NonSeq, 1'b0, Word, addr, $urandom, 0);
    endtask

    task automatic push_write(input logic [11:0] addr, input logic [31:0] data);
        push_filler();
        push(1'b1, NonSeq, 1'b1, Word, addr, data, 0);
    endtask

    // Random idle, busy and other-slave cycles between the listed transfers
    task automatic push_filler();
        if (random_percent == 0 || $urandom_range(99) >= random_percent) return;
        case ($urandom_range(2))
            0: push(1'b1, Idle, 1'(($urandom)), Word, 12'($urandom), $urandom, 0);
            1: push(1'b0, NonSeq, 1'(($urandom)), Word, 12'($urandom), $urandom,
                    $urandom_range(4));
            default: push(1'b0, Idle, 1'b0, Word, 12'($urandom), $urandom, 0);
        endcase
    endtask

    // ======================================================================
    // Execution
    // ======================================================================

    task automatic drive_idle();
        hsel      = 1'b0;
        htrans    = Idle;
        haddr     = 12'($urandom);
        hwrite    = 1'($urandom);
        hsize     = Word;
        hburst    = 3'($urandom);
        hprot     = 4'($urandom);
        hmastlock = 1'b0;
    endtask

    task automatic drive_address(input int index);
        hsel      = list[index].select;
        htrans    = list[index].trans;
        haddr     = list[index].addr;
        hwrite    = list[index].write;
        hsize     = list[index].size;
        hburst    = 3'($urandom);
        hprot     = 4'($urandom);
        hmastlock = 1'($urandom);
    endtask

    // Runs the list with the usual address and data phase overlap. It is
    // called at an edge plus skew, or in the first cycle after hresetn, and
    // returns at an edge plus skew.
    task automatic execute();
        int  address_index;
        int  data_index;
        int  wait_count;
        int  other_left;
        bit  error_first;
        bit  sampled_ready;
        bit  sampled_readyout;
        bit  sampled_resp;

        aborted       = 0;
        address_index = 0;
        data_index    = -1;
        wait_count    = 0;
        other_left    = 0;
        error_first   = 0;
        if (list_count > 0) drive_address(0);
        else drive_idle();

        while (address_index < list_count || data_index >= 0) begin
            @(posedge hclk);
            sampled_ready    = hready;
            sampled_readyout = hreadyout;
            sampled_resp     = hresp;

            if (!hresetn) begin
                aborted = 1;
                for (int i = 0; i < list_count; i++) response[i] = 1'bx;
                #(skew);
                owner_dut   = 0;
                other_ready = 1;
                drive_idle();
                return;
            end

            // Data phase
            if (data_index >= 0) begin
                if (list[data_index].select) begin
                    if ($isunknown({sampled_readyout, sampled_resp}))
                        fail("hreadyout or hresp unknown in a data phase");
                    if (error_first && !(sampled_readyout && sampled_resp))
                        fail($sformatf("ERROR response to 0x%03h not two cycles",
                                       list[data_index].addr));
                    if (!sampled_readyout) begin
                        wait_count++;
                        if (sampled_resp) error_first = 1;
                        if (wait_count > WaitLimit)
                            fail($sformatf("hreadyout held low at 0x%03h", list[data_index].addr));
                    end else begin
                        if (sampled_resp && !error_first)
                            fail($sformatf("one-cycle ERROR response to 0x%03h",
                                           list[data_index].addr));
                        read_data[data_index] = hrdata;
                        response[data_index]  = sampled_resp;
                        waits[data_index]     = wait_count;
                        if (wait_count > max_waits && !sampled_resp) max_waits = wait_count;
                        if (sampled_resp) error_count++;
                        transfer_count++;
                    end
                end else if (sampled_ready) begin
                    read_data[data_index] = 32'h0;
                    response[data_index]  = 1'b0;
                    waits[data_index]     = wait_count;
                end
            end

            // Phase advance
            if (sampled_ready) begin
                data_index  = (address_index < list_count) ? address_index : -1;
                wait_count  = 0;
                error_first = 0;
                if (address_index < list_count) address_index++;
                other_left = (data_index >= 0 && !list[data_index].select)
                           ? int'(list[data_index].other_waits) : 0;
            end else if (data_index >= 0 && !list[data_index].select && other_left > 0) begin
                other_left--;
            end

            #(skew);
            owner_dut   = (data_index >= 0) && list[data_index].select;
            other_ready = (other_left == 0);
            if (data_index >= 0 && list[data_index].write && list[data_index].trans[1])
                hwdata = list[data_index].wdata;
            else
                hwdata = $urandom;
            if (sampled_ready) begin
                if (address_index < list_count) drive_address(address_index);
                else drive_idle();
            end
        end
    endtask

    // ======================================================================
    // Single transfers
    // ======================================================================

    task automatic read(input logic [11:0] addr, output logic [31:0] data);
        clear();
        push_read(addr);
        execute();
        if (aborted) fail($sformatf("read of 0x%03h cut by hresetn", addr));
        data = read_data[list_count - 1];
        if (response[list_count - 1] !== 1'b0)
            fail($sformatf("read of 0x%03h answered with ERROR", addr));
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        clear();
        push_write(addr, data);
        execute();
        if (aborted) fail($sformatf("write of 0x%03h cut by hresetn", addr));
        if (response[list_count - 1] !== 1'b0)
            fail($sformatf("write of 0x%03h answered with ERROR", addr));
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                               input logic [31:0] mask, input string name);
        logic [31:0] data;
        read(addr, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s read 0x%08h, expected 0x%08h (mask 0x%08h)",
                           name, data, expected, mask));
    endtask

endmodule
