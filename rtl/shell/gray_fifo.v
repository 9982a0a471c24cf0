// ---------------------------------------------------------------------------
// gray_fifo.v : dual-clock FIFO with gray pointers and commit
// ---------------------------------------------------------------------------
module gray_fifo #(
    parameter WIDTH  = 18,
    parameter ABITS  = 10,
    parameter REPLAY = 0
) (
    input              write_clk,
    input              write_rst,
    input              write_flush,
    input              write_valid,
    input  [WIDTH-1:0] write_data,
    input              write_commit,
    input              write_abort,
    output reg         write_ready,
    output reg         write_room,

    input              read_clk,
    input              read_rst,
    input              read_flush,
    output reg         read_valid,
    output [WIDTH-1:0] read_data,
    input              read_ready,
    input              read_commit,
    input              read_rewind
);

    localparam DEPTH = 1 << ABITS;

    // words fetched ahead of the reader, held in LUT RAM
    localparam QBITS  = 3;
    localparam QDEPTH = 1 << QBITS;

    function [ABITS:0] to_gray;
        input [ABITS:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [ABITS:0] from_gray;
        input [ABITS:0] value;
        integer i;
        begin
            from_gray[ABITS] = value[ABITS];
            for (i = ABITS - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // ------------------------------------------------------------------
    // write side
    // ------------------------------------------------------------------
    reg  [ABITS:0]   write_ptr;
    reg  [ABITS:0]   commit_ptr;
    (* async_reg = "true" *) reg [ABITS:0] read_gray_s1;
    (* async_reg = "true" *) reg [ABITS:0] read_gray_s2;
    reg  [ABITS:0]   read_seen;
    reg  [ABITS:0]   read_gray;
    reg              ram_write_enable;
    reg  [ABITS-1:0] ram_write_address;
    reg  [WIDTH-1:0] ram_write_data;

    // write_ready and write_room are registered, so they are worked out
    // from the pointers of the cycle before as if a word were written in
    // it. write_room also leaves space for a word accepted one cycle ahead
    // of write_valid.
    wire [ABITS:0] used       = write_ptr - read_seen;
    wire           fits_one   = (used <= DEPTH - 2);
    wire           fits_two   = (used <= DEPTH - 3);
    wire           write_fire = write_valid && write_ready && !write_flush && !write_abort;

    // The block RAM write port is fed from registers only, so that the RAM
    // can be placed anywhere and its route still gets a whole cycle.
    always @(posedge write_clk) begin
        ram_write_address <= write_ptr[ABITS-1:0];
        ram_write_data    <= write_data;
        if (ram_write_enable)
            memory[ram_write_address] <= ram_write_data;
    end

    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            write_ptr        <= {(ABITS+1){1'b0}};
            commit_ptr       <= {(ABITS+1){1'b0}};
            read_gray_s1     <= {(ABITS+1){1'b0}};
            read_gray_s2     <= {(ABITS+1){1'b0}};
            read_seen        <= {(ABITS+1){1'b0}};
            write_ready      <= 1'b0;
            write_room       <= 1'b0;
            ram_write_enable <= 1'b0;
        end else if (write_flush) begin
            write_ptr        <= {(ABITS+1){1'b0}};
            commit_ptr       <= {(ABITS+1){1'b0}};
            read_gray_s1     <= {(ABITS+1){1'b0}};
            read_gray_s2     <= {(ABITS+1){1'b0}};
            read_seen        <= {(ABITS+1){1'b0}};
            write_ready      <= 1'b0;
            write_room       <= 1'b0;
            ram_write_enable <= 1'b0;
        end else begin
            read_gray_s1     <= read_gray;
            read_gray_s2     <= read_gray_s1;
            read_seen        <= from_gray(read_gray_s2);
            write_ready      <= fits_one;
            write_room       <= fits_two;
            ram_write_enable <= write_fire;
            if (write_abort) begin
                write_ptr <= commit_ptr;
            end else if (write_fire) begin
                write_ptr <= write_ptr + 1'b1;
                if (write_commit)
                    commit_ptr <= write_ptr + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // committed pointer to the read side
    // ------------------------------------------------------------------
    // The committed pointer jumps by a whole frame, so it cannot cross in
    // gray code. It is held in publish_value from the toggle until the
    // read side has taken it, and commits made meanwhile go with the next.
    reg  [ABITS:0] publish_value;
    reg            publish_toggle;
    reg            taken_toggle;
    (* async_reg = "true" *) reg [1:0] taken_stage;

    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            publish_value  <= {(ABITS+1){1'b0}};
            publish_toggle <= 1'b0;
            taken_stage    <= 2'b00;
        end else if (write_flush) begin
            publish_value  <= {(ABITS+1){1'b0}};
            publish_toggle <= 1'b0;
            taken_stage    <= 2'b00;
        end else begin
            taken_stage <= {taken_stage[0], taken_toggle};
            if (taken_stage[1] == publish_toggle && publish_value != commit_ptr) begin
                publish_value  <= commit_ptr;
                publish_toggle <= !publish_toggle;
            end
        end
    end

    // ------------------------------------------------------------------
    // read side
    // ------------------------------------------------------------------
    // With REPLAY set, a word is released to the write side only once a
    // word popped with read_commit has passed it, and read_rewind goes back
    // to the word after the last such pop. read_rewind is a level, held
    // while the reader is stopped. Otherwise both inputs are ignored and a
    // word is released when it is fetched.
    reg  [ABITS:0]   read_ptr;
    reg  [ABITS:0]   popped_ptr;
    reg  [ABITS:0]   committed_ptr;
    reg  [ABITS:0]   release_ptr;
    reg  [ABITS:0]   write_seen;
    (* async_reg = "true" *) reg [1:0] publish_stage;
    reg              has_word;
    reg  [QBITS:0]   credits_used;
    reg              credit_free;
    reg  [ABITS-1:0] ram_read_address;
    reg  [WIDTH-1:0] ram_read_data;
    reg              fetched;
    reg              ram_valid;
    reg  [WIDTH-1:0] landing;
    reg              landing_valid;
    reg  [WIDTH-1:0] queue [0:QDEPTH-1];
    reg  [QBITS-1:0] queue_in;
    reg  [QBITS-1:0] queue_out;
    reg  [QBITS:0]   queued;

    wire [ABITS:0] stored = write_seen - read_ptr;
    wire           rewind = (REPLAY != 0) && read_rewind;
    wire           fetch  = has_word && credit_free && !read_flush && !rewind;
    wire           pop    = read_valid && read_ready && !rewind;

    wire [QBITS:0] credits_next = credits_used + {{QBITS{1'b0}}, fetch} - {{QBITS{1'b0}}, pop};
    wire [QBITS:0] queued_next  = queued + {{QBITS{1'b0}}, landing_valid} - {{QBITS{1'b0}}, pop};

    // The RAM reads its address register every cycle and its output is
    // registered in the fabric before it is used, for the same reason as
    // on the write side. A word takes four cycles from fetch to the queue.
    always @(posedge read_clk) begin
        ram_read_address <= read_ptr[ABITS-1:0];
        ram_read_data    <= memory[ram_read_address];
        landing          <= ram_read_data;
        if (landing_valid)
            queue[queue_in] <= landing;
    end

    assign read_data = queue[queue_out];

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            read_ptr      <= {(ABITS+1){1'b0}};
            popped_ptr    <= {(ABITS+1){1'b0}};
            committed_ptr <= {(ABITS+1){1'b0}};
            release_ptr   <= {(ABITS+1){1'b0}};
            read_gray     <= {(ABITS+1){1'b0}};
            write_seen    <= {(ABITS+1){1'b0}};
            publish_stage <= 2'b00;
            taken_toggle  <= 1'b0;
            has_word      <= 1'b0;
            credits_used  <= {(QBITS+1){1'b0}};
            credit_free   <= 1'b0;
            fetched       <= 1'b0;
            ram_valid     <= 1'b0;
            landing_valid <= 1'b0;
            queue_in      <= {QBITS{1'b0}};
            queue_out     <= {QBITS{1'b0}};
            queued        <= {(QBITS+1){1'b0}};
            read_valid    <= 1'b0;
        end else if (read_flush) begin
            read_ptr      <= {(ABITS+1){1'b0}};
            popped_ptr    <= {(ABITS+1){1'b0}};
            committed_ptr <= {(ABITS+1){1'b0}};
            release_ptr   <= {(ABITS+1){1'b0}};
            read_gray     <= {(ABITS+1){1'b0}};
            write_seen    <= {(ABITS+1){1'b0}};
            publish_stage <= 2'b00;
            taken_toggle  <= 1'b0;
            has_word      <= 1'b0;
            credits_used  <= {(QBITS+1){1'b0}};
            credit_free   <= 1'b0;
            fetched       <= 1'b0;
            ram_valid     <= 1'b0;
            landing_valid <= 1'b0;
            queue_in      <= {QBITS{1'b0}};
            queue_out     <= {QBITS{1'b0}};
            queued        <= {(QBITS+1){1'b0}};
            read_valid    <= 1'b0;
        end else begin
            // committed pointer
            publish_stage <= {publish_stage[0], publish_toggle};
            if (publish_stage[1] != taken_toggle) begin
                write_seen   <= publish_value;
                taken_toggle <= publish_stage[1];
            end

            // released pointer, stepping by one so that it crosses in gray
            if (pop) begin
                popped_ptr <= popped_ptr + 1'b1;
                if (read_commit)
                    committed_ptr <= popped_ptr + 1'b1;
            end
            if (release_ptr != committed_ptr)
                release_ptr <= release_ptr + 1'b1;
            read_gray <= (REPLAY != 0) ? to_gray(release_ptr) : to_gray(read_ptr);

            if (rewind) begin
                // words fetched ahead are dropped and fetched again
                read_ptr      <= committed_ptr;
                popped_ptr    <= committed_ptr;
                has_word      <= 1'b0;
                credits_used  <= {(QBITS+1){1'b0}};
                credit_free   <= 1'b0;
                fetched       <= 1'b0;
                ram_valid     <= 1'b0;
                landing_valid <= 1'b0;
                queue_in      <= {QBITS{1'b0}};
                queue_out     <= {QBITS{1'b0}};
                queued        <= {(QBITS+1){1'b0}};
                read_valid    <= 1'b0;
            end else begin
                // fetch, worked out one cycle ahead
                if (fetch)
                    read_ptr <= read_ptr + 1'b1;
                has_word     <= fetch ? (stored > 1) : (stored != 0);
                credits_used <= credits_next;
                credit_free  <= (credits_next < QDEPTH);

                // RAM, landing register and queue
                fetched       <= fetch;
                ram_valid     <= fetched;
                landing_valid <= ram_valid;
                if (landing_valid)
                    queue_in <= queue_in + 1'b1;
                if (pop)
                    queue_out <= queue_out + 1'b1;
                queued     <= queued_next;
                read_valid <= (queued_next != 0);
            end
        end
    end

endmodule
