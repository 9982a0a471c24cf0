// ---------------------------------------------------------------------------
// ooc_flow_io.v : timing harness, dispatcher and flow table
// ---------------------------------------------------------------------------

// nextpnr leaves the paths from and to the ports of an out-of-context
// design untimed. Every input is therefore driven from a register here and
// every output ends at one, with no logic between them and the unit, so
// the logic between the unit's ports and its first and last registers is
// timed as well. The lane registers stand for the lanes' own output
// registers. The distance from the lanes is not modelled.

module ooc_flow_io (
    input  wire            clk,
    input  wire            rst,
    input  wire [1073:0]   core_in,
    input  wire [631:0]    lane_in,
    output reg  [1053:0]   core_out
);

    reg            rst_q;
    reg  [1073:0]  core_q;
    reg  [631:0]   lane_q;
    wire [1053:0]  out_d;

    always @(posedge clk) begin
        rst_q    <= rst;
        core_q   <= core_in;
        lane_q   <= lane_in;
        core_out <= out_d;
    end

    dispatcher unit (
        .clk             (clk),
        .rst             (rst_q),
        .now             (core_q[31:0]),
        .fd_valid        (core_q[35:32]),
        .fd_ready        (out_d[3:0]),
        .fd_frame_no     (core_q[99:36]),
        .fd_start        (core_q[139:100]),
        .fd_inspect      (core_q[143:140]),
        .fd_payload_off  (core_q[187:144]),
        .fd_payload_len  (core_q[231:188]),
        .fd_sig          (core_q[487:232]),
        .fd_hash         (core_q[551:488]),
        .fd_class        (core_q[567:552]),
        .fd_dir          (core_q[571:568]),
        .fd_finrst       (core_q[575:572]),
        .fd_ts           (core_q[703:576]),
        .fd_full         (),
        .fe_valid        (core_q[707:704]),
        .fe_frame_no     (core_q[771:708]),
        .fe_err          (core_q[775:772]),
        .dj_valid        (out_d[7:4]),
        .dj_frame_no     (out_d[71:8]),
        .dj_njobs        (out_d[79:72]),
        .dj_blocked      (out_d[83:80]),
        .dj_uninspected  (out_d[87:84]),
        .job_valid       (out_d[95:88]),
        .job_ready       (lane_q[7:0]),
        .job_port        (out_d[97:96]),
        .job_frame_no    (out_d[113:98]),
        .job_start       (out_d[123:114]),
        .job_payload_off (out_d[134:124]),
        .job_payload_len (out_d[145:135]),
        .job_group       (out_d[151:146]),
        .job_slot        (out_d[157:152]),
        .job_idle        (out_d[170:158]),
        .job_start_state (out_d[183:171]),
        .job_resume      (out_d[196:184]),
        .job_tail_map    (out_d[202:197]),
        .job_longest     (out_d[208:203]),
        .job_depth       (out_d[219:209]),
        .job_noskip      (out_d[220]),
        .job_flow        (out_d[231:221]),
        .job_dir         (out_d[232]),
        .job_gslot       (out_d[233]),
        .job_ts          (out_d[265:234]),
        .job_last        (out_d[266]),
        .fr_req          (lane_q[15:8]),
        .fr_rise         (out_d[95:88] & lane_q[7:0]),
        .fr_flow         (lane_q[103:16]),
        .fr_dir          (lane_q[111:104]),
        .fr_gslot        (lane_q[119:112]),
        .fr_ack          (out_d[274:267]),
        .fr_valid        (out_d[275]),
        .fr_slot         (out_d[281:276]),
        .fr_state        (out_d[294:282]),
        .fr_c0           (out_d[308:295]),
        .fr_c1           (out_d[322:309]),
        .fw_req          (lane_q[127:120]),
        .fw_rise         (lane_q[127:120]),
        .fw_flow         (lane_q[215:128]),
        .fw_dir          (lane_q[223:216]),
        .fw_gslot        (lane_q[231:224]),
        .fw_slot         (lane_q[279:232]),
        .fw_state        (lane_q[383:280]),
        .fw_c0           (lane_q[495:384]),
        .fw_c1           (lane_q[607:496]),
        .fw_block        (lane_q[615:608]),
        .fw_abort        (lane_q[623:616]),
        .fw_clear        (lane_q[631:624]),
        .fw_ack          (out_d[330:323]),
        .dw_valid        (core_q[776]),
        .dw_group        (core_q[782:777]),
        .dw_data         (core_q[878:783]),
        .pc_valid        (core_q[879]),
        .pc_data         (core_q[911:880]),
        .gs_valid        (core_q[912]),
        .gs_data         (core_q[931:913]),
        .swap_req        (core_q[932]),
        .swap_busy       (out_d[331]),
        .epoch           (out_d[335:332]),
        .old_epoch_jobs  (out_d[346:336]),
        .pc_table        (out_d[1050:347]),
        .mig_enable      (core_q[933]),
        .mig_high        (core_q[965:934]),
        .mig_hold        (core_q[997:966]),
        .mig_cool        (core_q[1029:998]),
        .mig_window      (core_q[1061:1030]),
        .age_unit        (core_q[1066:1062]),
        .age_limit       (core_q[1073:1067]),
        .stat_stall      (out_d[1051]),
        .stat_evict      (out_d[1052]),
        .stat_migrate    (out_d[1053])
    );

endmodule
