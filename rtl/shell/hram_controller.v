// ---------------------------------------------------------------------------
// hram_controller.v : HyperRAM transactions, latency and read strobe
// ---------------------------------------------------------------------------
module hram_controller #(
    parameter LATENCY      = 6,
    parameter RESET_CYCLES = 20,
    parameter WAKE_CYCLES  = 40,
    parameter RECOVERY     = 4,
    parameter READ_WAIT    = 16
) (
    input             clk,
    input             rst,

    // commands, one at a time, count in 16-bit words (1 to 255)
    input             cmd_valid,
    input             cmd_write,
    input      [21:0] cmd_address,
    input      [7:0]  cmd_count,
    output            cmd_ready,

    // write data, taken in the cycle of write_take
    input      [15:0] write_data,
    output            write_take,

    // read data, first byte in bits 7:0
    output reg        read_valid,
    output reg [15:0] read_data,

    output reg        done,
    output reg        timed_out,

    // I/O registers
    output reg        phy_cs_n,
    output reg        phy_reset_n,
    output reg        phy_ck_enable,
    output reg        phy_dq_drive,
    output reg [7:0]  phy_dq_rise,
    output reg [7:0]  phy_dq_fall,
    output reg        phy_rwds_drive,
    output reg        phy_rwds_rise,
    output reg        phy_rwds_fall,
    input      [7:0]  phy_dq_in_rise,
    input      [7:0]  phy_dq_in_fall,
    input             phy_rwds_in_rise,
    input             phy_rwds_in_fall
);

    localparam [2:0] S_RESET   = 3'd0,
                     S_WAKE    = 3'd1,
                     S_IDLE    = 3'd2,
                     S_RUN     = 3'd3,
                     S_RECEIVE = 3'd4,
                     S_RECOVER = 3'd5;

    // beats of a transaction: 0 chip select, 1 to 3 command-address, data
    // from 2 + LATENCY or 2 + 2 LATENCY
    localparam [8:0] DATA_SINGLE = 9'd2 + LATENCY;
    localparam [8:0] DATA_DOUBLE = 9'd2 + 2 * LATENCY;

    reg  [2:0]  state;
    reg  [8:0]  beat;
    reg  [8:0]  data_start;
    reg  [8:0]  data_end;
    reg  [7:0]  words_left;
    reg  [7:0]  wait_left;
    reg  [7:0]  timer;
    reg         writing;
    reg  [47:0] command;
    reg         long_latency;

    assign cmd_ready = (state == S_IDLE);

    wire in_data = (state == S_RUN) && (beat >= data_start) && (beat < data_end);

    assign write_take = in_data && writing;

    // ------------------------------------------------------------------
    // read strobe
    // ------------------------------------------------------------------
    // The device toggles RWDS with the data, high with the first byte of
    // a word. A word is taken where the rising sample of RWDS is high and
    // the falling one low, or, when the capture phase has slipped by half
    // a cycle, the falling sample of the last cycle high and the rising
    // one of this cycle low.
    reg        last_rwds_fall;
    reg  [7:0] last_dq_fall;

    wire aligned = phy_rwds_in_rise && !phy_rwds_in_fall;
    wire shifted = last_rwds_fall && !phy_rwds_in_rise;
    wire strobe  = ((state == S_RUN && beat >= data_start + 9'd2) || state == S_RECEIVE) &&
                   !writing && (aligned || shifted) && words_left != 8'd0;

    always @(posedge clk) begin
        last_rwds_fall <= phy_rwds_in_fall;
        last_dq_fall   <= phy_dq_in_fall;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_data  <= 16'h0000;
        end else begin
            read_valid <= strobe;
            if (strobe)
                read_data <= aligned ? {phy_dq_in_fall, phy_dq_in_rise}
                                     : {phy_dq_in_rise, last_dq_fall};
        end
    end

    // ------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_RESET;
            beat         <= 9'd0;
            data_start   <= DATA_DOUBLE;
            data_end     <= DATA_DOUBLE;
            words_left   <= 8'd0;
            wait_left    <= 8'd0;
            timer        <= 8'd0;
            writing      <= 1'b0;
            command      <= 48'h0;
            long_latency <= 1'b1;
            done         <= 1'b0;
            timed_out    <= 1'b0;
        end else begin
            done  <= 1'b0;
            timer <= timer + 1'b1;
            if (strobe)
                words_left <= words_left - 1'b1;

            case (state)
                // RESET# low, then high for the wake-up time
                S_RESET: begin
                    if (timer == RESET_CYCLES - 1) begin
                        state <= S_WAKE;
                        timer <= 8'd0;
                    end
                end

                S_WAKE: begin
                    if (timer == WAKE_CYCLES - 1)
                        state <= S_IDLE;
                end

                S_IDLE: begin
                    beat <= 9'd0;
                    if (cmd_valid) begin
                        state      <= S_RUN;
                        writing    <= cmd_write;
                        words_left <= cmd_count;
                        data_end   <= DATA_DOUBLE + {1'b0, cmd_count};
                        data_start <= DATA_DOUBLE;
                        // read or write, memory space, linear burst
                        command    <= {!cmd_write, 1'b0, 1'b1, 10'd0, cmd_address[21:3],
                                       13'd0, cmd_address[2:0]};
                    end
                end

                S_RUN: begin
                    beat <= beat + 1'b1;

                    // RWDS high during command-address asks for the doubled
                    // latency. The samples of the second and third
                    // command-address cycles reach this point in beats 5 and 6.
                    if (beat == 9'd5)
                        long_latency <= phy_rwds_in_rise;
                    else if (beat == 9'd6)
                        long_latency <= long_latency || phy_rwds_in_rise;
                    if (beat == 9'd7 && !long_latency) begin
                        data_start <= DATA_SINGLE;
                        data_end   <= DATA_SINGLE + {1'b0, words_left};
                    end

                    if (beat == data_end) begin
                        timer <= 8'd0;
                        if (writing) begin
                            state <= S_RECOVER;
                            done  <= 1'b1;
                        end else begin
                            state     <= S_RECEIVE;
                            wait_left <= READ_WAIT;
                        end
                    end
                end

                // the last words come through the I/O registers after CS# rises
                S_RECEIVE: begin
                    wait_left <= wait_left - 1'b1;
                    timer     <= 8'd0;
                    if (words_left == 8'd0 || (strobe && words_left == 8'd1)) begin
                        state <= S_RECOVER;
                        done  <= 1'b1;
                    end else if (wait_left == 8'd0) begin
                        state     <= S_RECOVER;
                        done      <= 1'b1;
                        timed_out <= 1'b1;
                    end
                end

                default: begin
                    if (timer >= RECOVERY - 1)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // I/O registers
    // ------------------------------------------------------------------
    // CS# stays low for one beat after the last clock, so that the last
    // byte of a read is still driven when the falling sample takes it
    wire       selected   = (state == S_RUN) && (beat <= data_end);
    wire       in_command = (state == S_RUN) && (beat >= 9'd1) && (beat <= 9'd3);
    wire [1:0] command_index = beat[1:0] - 2'd1;

    reg  [15:0] command_bytes;

    always @(*) begin
        case (command_index)
            2'd0:    command_bytes = command[47:32];
            2'd1:    command_bytes = command[31:16];
            default: command_bytes = command[15:0];
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phy_cs_n       <= 1'b1;
            phy_reset_n    <= 1'b0;
            phy_ck_enable  <= 1'b0;
            phy_dq_drive   <= 1'b0;
            phy_dq_rise    <= 8'h00;
            phy_dq_fall    <= 8'h00;
            phy_rwds_drive <= 1'b0;
            phy_rwds_rise  <= 1'b0;
            phy_rwds_fall  <= 1'b0;
        end else begin
            phy_reset_n    <= (state != S_RESET);
            phy_cs_n       <= !selected;
            phy_ck_enable  <= selected && beat != 9'd0 && beat < data_end;
            phy_dq_drive   <= selected && (in_command || beat == 9'd0 || writing) && beat < data_end;
            phy_rwds_drive <= selected && writing && beat + 9'd1 >= data_start && beat < data_end;
            // RWDS low writes every byte
            phy_rwds_rise  <= 1'b0;
            phy_rwds_fall  <= 1'b0;
            if (in_command) begin
                phy_dq_rise <= command_bytes[15:8];
                phy_dq_fall <= command_bytes[7:0];
            end else if (write_take) begin
                phy_dq_rise <= write_data[7:0];
                phy_dq_fall <= write_data[15:8];
            end else begin
                phy_dq_rise <= 8'h00;
                phy_dq_fall <= 8'h00;
            end
        end
    end

endmodule
