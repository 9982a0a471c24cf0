// ---------------------------------------------------------------------------
// notice_host.vh : checks and host byte capture of the notice testbenches
// ---------------------------------------------------------------------------
// The including testbench defines NOTICE_VALID, NOTICE_BYTE, NOTICE_LAST,
// NOTICE_READY and NOTICE_DEPTH before the include.

    // ========================================================================
    // Checks
    // ========================================================================
    integer failures = 0;

    task expect;
        input        condition;
        input [8*72-1:0] message;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("%t FAIL %0s", $realtime, message);
            end
        end
    endtask

    // ========================================================================
    // Host side, every byte kept
    // ========================================================================
    // allow counts the bytes that the host may still take (-1: no limit),
    // so a test can stop the host after an exact byte of a message.
    reg [7:0] seen_byte [0:`NOTICE_DEPTH-1];
    reg       seen_last [0:`NOTICE_DEPTH-1];
    integer   seen = 0;
    integer   allow = 0;

    always @(posedge host_clk) begin
        if (`NOTICE_VALID && `NOTICE_READY) begin
            seen_byte[seen] = `NOTICE_BYTE;
            seen_last[seen] = `NOTICE_LAST;
            seen = seen + 1;
            if (allow > 0)
                allow = allow - 1;
        end
    end

    always @(negedge host_clk)
        `NOTICE_READY <= (allow != 0);

    // waits until count bytes have been taken, or limit_ns
    task wait_bytes;
        input integer count;
        input integer limit_ns;
        integer       waited;
        begin
            waited = 0;
            while (seen < count && waited < limit_ns) begin
                #100;
                waited = waited + 100;
            end
        end
    endtask
