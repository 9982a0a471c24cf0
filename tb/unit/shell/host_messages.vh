// ---------------------------------------------------------------------------
// host_messages.vh : host-side message encoder and reply parser
// ---------------------------------------------------------------------------
    reg     [15:0] reply_addr [0:1023];
    reg     [31:0] reply_data [0:1023];
    reg     [31:0] record_words [0:4095];
    integer record_start [0:1023];
    integer replies;
    integer records_seen;
    integer record_word_count;
    integer parsed;
    integer framing_errors;

    initial begin
        replies           = 0;
        records_seen           = 0;
        record_word_count = 0;
        parsed            = 0;
        framing_errors    = 0;
    end

    task host_write;
        input [15:0] address;
        input [31:0] value;
        begin
            bridge.put(8'h57);
            bridge.put(address[15:8]);
            bridge.put(address[7:0]);
            bridge.put(value[31:24]);
            bridge.put(value[23:16]);
            bridge.put(value[15:8]);
            bridge.put(value[7:0]);
        end
    endtask

    task host_read;
        input [15:0] address;
        begin
            bridge.put(8'h52);
            bridge.put(address[15:8]);
            bridge.put(address[7:0]);
        end
    endtask

    function [31:0] host_word;
        input integer at;
        begin
            host_word = {bridge.from_fpga[at], bridge.from_fpga[at + 1],
                         bridge.from_fpga[at + 2], bridge.from_fpga[at + 3]};
        end
    endfunction

    // one message per call when complete
    task parse_messages;
        integer words;
        integer k;
        reg     progress;
        begin
            progress = 1'b1;
            while (progress) begin
                progress = 1'b0;
                if (parsed < bridge.from_count) begin
                    if (bridge.from_fpga[parsed] == 8'h72) begin
                        if (bridge.from_count >= parsed + 7) begin
                            reply_addr[replies % 1024] = {bridge.from_fpga[parsed + 1], bridge.from_fpga[parsed + 2]};
                            reply_data[replies % 1024] = host_word(parsed + 3);
                            replies  = replies + 1;
                            parsed   = parsed + 7;
                            progress = 1'b1;
                        end
                    end else if (bridge.from_fpga[parsed] == 8'h55) begin
                        if (bridge.from_count >= parsed + 5) begin
                            words = bridge.from_fpga[parsed + 2];
                            if (bridge.from_count >= parsed + 1 + 4 * words) begin
                                record_start[records_seen % 1024] = record_word_count;
                                for (k = 0; k < words; k = k + 1) begin
                                    record_words[record_word_count % 4096] = host_word(parsed + 1 + 4 * k);
                                    record_word_count = record_word_count + 1;
                                end
                                records_seen  = records_seen + 1;
                                parsed   = parsed + 1 + 4 * words;
                                progress = 1'b1;
                            end
                        end
                    end else begin
                        framing_errors = framing_errors + 1;
                        $display("%t unexpected message type %h", $realtime, bridge.from_fpga[parsed]);
                        parsed   = parsed + 1;
                        progress = 1'b1;
                    end
                end
            end
        end
    endtask

    always #200 parse_messages;

    task wait_replies;
        input integer count;
        integer limit;
        begin
            limit = 0;
            while (replies < count && limit < 20000) begin
                #100;
                limit = limit + 1;
            end
            if (replies < count) begin
                failures = failures + 1;
                $display("%t FAIL reply %0d missing", $realtime, count);
            end
        end
    endtask
