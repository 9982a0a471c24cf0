// ---------------------------------------------------------------------------
// tb_regs.v : register block, write throttle and counter reads
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_regs;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer errors = 0;
    integer cycle  = 0;
    always @(posedge clk) cycle <= cycle + 1;

    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    wire [31:0] reg_rdata;
    wire        reg_ack;
    reg         swap_busy = 1'b0;

    wire [5:0]  control;
    wire [31:0] deadline;
    wire [31:0] mig_high, mig_hold, mig_cool, mig_window;
    wire        tw_valid;
    wire [2:0]  tw_mem;
    wire [7:0]  tw_lanes;
    wire [13:0] tw_addr;
    wire [19:0] tw_data;
    wire        pw_valid;
    wire [11:0] pw_addr;
    wire [17:0] pw_data;
    wire        dw_valid;
    wire [5:0]  dw_group;
    wire [95:0] dw_data;
    wire        pc_valid;
    wire [31:0] pc_data;
    wire        gs_valid;
    wire [18:0] gs_data;
    wire        swap_req;
    wire        count_read;
    wire [5:0]  count_index;
    wire [31:0] count_value;
    wire        table_write_inc;
    wire        swap_inc;

    regs #(.INLINE (1)) dut (
        .clk (clk), .rst (rst),
        .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_write (reg_write),
        .reg_read (reg_read), .reg_rdata (reg_rdata), .reg_ack (reg_ack),
        .control (control), .deadline (deadline),
        .mig_high (mig_high), .mig_hold (mig_hold), .mig_cool (mig_cool),
        .mig_window (mig_window),
        .tw_valid (tw_valid), .tw_mem (tw_mem), .tw_lanes (tw_lanes),
        .tw_addr (tw_addr), .tw_data (tw_data),
        .pw_valid (pw_valid), .pw_addr (pw_addr), .pw_data (pw_data),
        .dw_valid (dw_valid), .dw_group (dw_group), .dw_data (dw_data),
        .pc_valid (pc_valid), .pc_data (pc_data), .gs_valid (gs_valid), .gs_data (gs_data),
        .swap_req (swap_req), .swap_busy (swap_busy), .epoch (4'd5),
        .count_read (count_read), .count_index (count_index), .count_value (count_value),
        .table_write_inc (table_write_inc), .swap_inc (swap_inc)
    );

    // ------------------------------------------------------------------
    // counters with random increments on the used slots
    // ------------------------------------------------------------------
    reg  [63:0] noise = 64'd0;
    reg         noise_on = 1'b0;
    wire [63:0] used_slots = 64'h03FF_03FF_03FF_FFFF;
    wire [63:0] inc = (noise & used_slots & ~64'h0000_0000_0000_6000) |
                      ({63'd0, table_write_inc} << 13) | ({63'd0, swap_inc} << 14);

    counters count_block (
        .clk (clk), .rst (rst), .inc (inc),
        .read (count_read), .read_index (count_index), .read_value (count_value)
    );

    integer model [0:63];
    integer i;

    initial for (i = 0; i < 64; i = i + 1) model[i] = 0;

    always @(posedge clk) begin
        if (noise_on)
            noise <= {$random, $random} & {$random, $random};
        else
            noise <= 64'd0;
    end

    // ------------------------------------------------------------------
    // bus access: the expected count is frozen at the strobe
    // ------------------------------------------------------------------
    reg [31:0] read_data;
    integer    ack_wait;
    integer    frozen [0:63];

    always @(posedge clk) begin
        if (!rst)
            for (i = 0; i < 64; i = i + 1)
                if (inc[i]) model[i] = model[i] + 1;
        if (reg_read)
            for (i = 0; i < 64; i = i + 1) frozen[i] = model[i];
    end

    task bus_write;
        input [15:0] address;
        input [31:0] data;
        input integer limit;
        begin
            reg_addr  <= address;
            reg_wdata <= data;
            reg_write <= 1'b1;
            @(posedge clk);
            reg_write <= 1'b0;
            ack_wait = 0;
            while (!reg_ack && ack_wait < 200) begin
                @(posedge clk);
                ack_wait = ack_wait + 1;
            end
            if (ack_wait > limit) begin
                $display("FAIL %0t: write %h acknowledged after %0d cycles", $time, address, ack_wait);
                errors = errors + 1;
            end
            @(posedge clk);
        end
    endtask

    task bus_read;
        input [15:0] address;
        begin
            reg_addr <= address;
            reg_read <= 1'b1;
            @(posedge clk);
            reg_read <= 1'b0;
            ack_wait = 0;
            while (!reg_ack && ack_wait < 200) begin
                @(posedge clk);
                ack_wait = ack_wait + 1;
            end
            if (ack_wait > 16) begin
                $display("FAIL %0t: read %h acknowledged after %0d cycles", $time, address, ack_wait);
                errors = errors + 1;
            end
            read_data = reg_rdata;
            @(posedge clk);
        end
    endtask

    task expect_read;
        input [15:0] address;
        input [31:0] expected;
        begin
            bus_read(address);
            if (read_data !== expected) begin
                $display("FAIL %0t: read %h = %h, expected %h", $time, address, read_data, expected);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // table-write spacing and contents
    // ------------------------------------------------------------------
    integer last_tw = -1000;
    integer n_tw = 0;
    integer n_pw = 0;
    reg [13:0] next_tw_addr = 14'd0;

    always @(posedge clk) begin
        if (tw_valid || pw_valid) begin
            if (cycle - last_tw < 90) begin
                $display("FAIL %0t: table writes %0d cycles apart", $time, cycle - last_tw);
                errors = errors + 1;
            end
            last_tw = cycle;
        end
        if (tw_valid) begin
            if (tw_addr !== next_tw_addr || tw_mem !== 3'd4 || tw_lanes !== 8'h5A ||
                tw_data !== {6'd0, tw_addr} + 20'h12000) begin
                $display("FAIL %0t: table write mem %0d lanes %h addr %h data %h",
                         $time, tw_mem, tw_lanes, tw_addr, tw_data);
                errors = errors + 1;
            end
            next_tw_addr = tw_addr + 14'd1;
            n_tw = n_tw + 1;
        end
        if (pw_valid) begin
            if (pw_data !== {6'd0, pw_addr} + 18'h01000) begin
                $display("FAIL %0t: prefilter write addr %h data %h", $time, pw_addr, pw_data);
                errors = errors + 1;
            end
            n_pw = n_pw + 1;
        end
    end

    // ------------------------------------------------------------------
    // descriptor, class and swap strobes
    // ------------------------------------------------------------------
    integer n_dw = 0;
    integer n_pc = 0;
    integer n_gs = 0;
    integer n_swap = 0;

    always @(posedge clk) begin
        if (dw_valid) begin
            n_dw = n_dw + 1;
            if (dw_group !== 6'd17 || dw_data !== {32'h8000_1234, 32'h0ABC_DEF0, 32'h1357_9BDF}) begin
                $display("FAIL %0t: descriptor group %0d data %h", $time, dw_group, dw_data);
                errors = errors + 1;
            end
        end
        if (pc_valid) begin
            n_pc = n_pc + 1;
            if (pc_data !== 32'hC20A_0050) begin
                $display("FAIL %0t: PORTCLS data %h", $time, pc_data);
                errors = errors + 1;
            end
        end
        if (gs_valid) begin
            n_gs = n_gs + 1;
            if (gs_data !== 19'h4_2345) begin
                $display("FAIL %0t: GROUPSEL data %h", $time, gs_data);
                errors = errors + 1;
            end
        end
        if (swap_req)
            n_swap = n_swap + 1;
    end

    integer k;
    integer p;
    integer slot;
    reg [15:0] address;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // reset values
        expect_read(16'h0100, 32'h23);
        expect_read(16'h0104, 32'h150);
        expect_read(16'h0108, 32'd2160);
        expect_read(16'h0118, 32'd0);
        expect_read(16'h01F0, 32'd0);
        bus_write(16'h0100, 32'h3F, 16);
        expect_read(16'h0100, 32'h3F);
        if (control !== 6'h3F) begin
            $display("FAIL: control output %h", control);
            errors = errors + 1;
        end
        bus_write(16'h0108, 32'd1000, 16);
        if (deadline !== 32'd1000) begin
            $display("FAIL: deadline output %0d", deadline);
            errors = errors + 1;
        end
        bus_write(16'h0184, 32'd777, 16);
        expect_read(16'h0184, 32'd777);

        // shell addresses are not answered here
        reg_addr <= 16'h0010;
        reg_read <= 1'b1;
        @(posedge clk);
        reg_read <= 1'b0;
        repeat (20) begin
            @(posedge clk);
            if (reg_ack) begin
                $display("FAIL %0t: shell address acknowledged", $time);
                errors = errors + 1;
            end
        end

        // table writes, each acknowledged when issued
        bus_write(16'h0110, 32'h5A04, 16);
        bus_write(16'h0114, 32'h0100, 16);
        next_tw_addr = 14'h100;
        for (k = 0; k < 6; k = k + 1)
            bus_write(16'h0118, 32'h12100 + k, 95);
        expect_read(16'h0114, 32'h0106);
        bus_write(16'h0120, 32'h0040, 16);
        for (k = 0; k < 4; k = k + 1) begin
            bus_write(16'h0124, 32'h01040 + k, 95);
            bus_write(16'h0118, 32'h12106 + k, 95);
        end
        if (n_tw != 10 || n_pw != 4) begin
            $display("FAIL: %0d table writes and %0d prefilter writes", n_tw, n_pw);
            errors = errors + 1;
        end

        // descriptor, class and group selection
        bus_write(16'h0130, 32'd17, 16);
        bus_write(16'h0134, 32'h1357_9BDF, 16);
        bus_write(16'h0138, 32'h0ABC_DEF0, 16);
        if (n_dw != 0) begin
            $display("FAIL: descriptor committed early");
            errors = errors + 1;
        end
        bus_write(16'h013C, 32'h8000_1234, 16);
        bus_write(16'h0140, 32'hC20A_0050, 16);
        bus_write(16'h0144, 32'hFFF4_2345, 16);
        if (n_dw != 1 || n_pc != 1 || n_gs != 1) begin
            $display("FAIL: strobes descriptor %0d class %0d group %0d", n_dw, n_pc, n_gs);
            errors = errors + 1;
        end

        // swap pending until the dispatcher has finished
        bus_write(16'h0160, 32'd1, 16);
        swap_busy <= 1'b1;
        expect_read(16'h0160, 32'd1);
        expect_read(16'h0104, 32'h151);
        bus_write(16'h0160, 32'd1, 16);
        repeat (10) @(posedge clk);
        swap_busy <= 1'b0;
        @(posedge clk);
        expect_read(16'h0160, 32'd0);
        if (n_swap != 1) begin
            $display("FAIL: %0d swap requests, expected 1", n_swap);
            errors = errors + 1;
        end

        // counter reads under random increments
        noise_on <= 1'b1;
        repeat (300) @(posedge clk);
        for (k = 0; k < 400; k = k + 1) begin
            p    = {$random} % 5;
            slot = {$random} % 16;
            address = (p == 4) ? (16'h0300 + 4 * (slot % 8)) : (16'h0200 + 16'h40 * p + 4 * slot);
            bus_read(address);
            if (p == 4)
                slot = (slot % 8 <= 5) ? 10 + slot % 8 : -1;
            else
                slot = (slot <= 9) ? 16 * p + slot : -1;
            if (slot < 0) begin
                if (read_data !== 32'd0) begin
                    $display("FAIL %0t: unused counter %h reads %0d", $time, address, read_data);
                    errors = errors + 1;
                end
            end else if (read_data !== frozen[slot]) begin
                $display("FAIL %0t: counter %h reads %0d, expected %0d", $time, address,
                         read_data, frozen[slot]);
                errors = errors + 1;
            end
            repeat ({$random} % 4) @(posedge clk);
        end
        noise_on <= 1'b0;
        repeat (200) @(posedge clk);
        expect_read(16'h030C, n_tw + n_pw);
        expect_read(16'h0310, 32'd1);

        // saturation
        @(negedge clk);
        count_block.total[21] = 32'hFFFF_FFF0;
        model[21] = -16;
        repeat (70) @(posedge clk);
        noise_on <= 1'b1;
        repeat (3000) @(posedge clk);
        noise_on <= 1'b0;
        repeat (200) @(posedge clk);
        expect_read(16'h0254, 32'hFFFF_FFFF);

        if (errors == 0)
            $display("PASS tb_regs");
        else
            $display("FAIL tb_regs: %0d errors", errors);
        $finish;
    end

endmodule
