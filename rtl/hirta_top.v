// Card top level: pins, clocks, resets and every unit of the data path.
`default_nettype none

module hirta_top (
    input  wire        clk_25m,
    input  wire        reset_n,

    input  wire        phy0_rxc,
    input  wire [3:0]  phy0_rxd,
    input  wire        phy0_rx_ctl,
    output wire        phy0_txc,
    output wire [3:0]  phy0_txd,
    output wire        phy0_tx_ctl,
    input  wire        phy1_rxc,
    input  wire [3:0]  phy1_rxd,
    input  wire        phy1_rx_ctl,
    output wire        phy1_txc,
    output wire [3:0]  phy1_txd,
    output wire        phy1_tx_ctl,
    input  wire        phy2_rxc,
    input  wire [3:0]  phy2_rxd,
    input  wire        phy2_rx_ctl,
    output wire        phy2_txc,
    output wire [3:0]  phy2_txd,
    output wire        phy2_tx_ctl,
    input  wire        phy3_rxc,
    input  wire [3:0]  phy3_rxd,
    input  wire        phy3_rx_ctl,
    output wire        phy3_txc,
    output wire [3:0]  phy3_txd,
    output wire        phy3_tx_ctl,

    output wire        mdc_left,
    inout  wire        mdio_left,
    output wire        phy_reset_left_n,
    output wire        mdc_right,
    inout  wire        mdio_right,
    output wire        phy_reset_right_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        irq_n
);

    // CLOCKS AND RESETS
    wire       clk_125;
    wire       clk_sdram;
    wire       clk_pkt;
    wire       pll_lock;
    wire       phase_step;
    wire       phase_dir;
    wire [3:0] rxc = {phy3_rxc, phy2_rxc, phy1_rxc, phy0_rxc};

    wire [3:0] soft_rx;
    wire [3:0] soft_tx;
    wire       soft_sdram;
    wire       soft_pkt;
    wire [3:0] por_rx;
    wire       por_tx;
    wire       por_sdram;
    wire       por_pkt;
    wire [3:0] rst_rx;
    wire [3:0] rst_tx;
    wire       rst_sdram;
    wire       rst_pkt;

    // CLK_PKT RESET COPIES
    localparam integer RESET_PARSER    = 0;
    localparam integer RESET_SDU_SLICE = 1;
    localparam integer RESET_SESSIONS  = 2;
    localparam integer RESET_BEARERS   = 3;
    localparam integer RESET_BUILDER   = 4;
    localparam integer RESET_MEMORY    = 5;
    localparam integer RESET_PUNTS     = 6;
    localparam integer RESET_INJECTS   = 7;
    localparam integer RESET_HOST      = 8;
    localparam integer RESET_DU        = 9;     // reports, choose, result_slice, encap of DU 1 to 3
    localparam integer RESET_MERGE     = 21;    // tx_merge 0 to 3
    localparam integer RESET_MDIO      = 25;    // host's left and right MDIO masters
    localparam integer RESET_UNITS     = 27;

    wire [RESET_UNITS-1:0] unit_rst;

    clock_gen clocks (
        .clk_25m    (clk_25m),
        .clk_125    (clk_125),
        .clk_sdram  (clk_sdram),
        .clk_pkt    (clk_pkt),
        .pll_lock   (pll_lock),
        .por_pkt    (por_pkt),
        .phase_step (phase_step),
        .phase_dir  (phase_dir)
    );

    reset_ctrl #(.PKT_UNITS(RESET_UNITS)) resets (
        .clk_25m      (clk_25m),
        .reset_n      (reset_n),
        .pll_lock     (pll_lock),
        .clk_pkt      (clk_pkt),
        .clk_125      (clk_125),
        .rxc          (rxc),
        .soft_rx      (soft_rx),
        .soft_tx      (soft_tx),
        .soft_sdram   (soft_sdram),
        .soft_pkt     (soft_pkt),
        .por_rx       (por_rx),
        .por_tx       (por_tx),
        .por_sdram    (por_sdram),
        .por_pkt      (por_pkt),
        .rst_rx       (rst_rx),
        .rst_tx       (rst_tx),
        .rst_sdram    (rst_sdram),
        .rst_pkt      (rst_pkt),
        .rst_pkt_unit (unit_rst)
    );

    // SHARED NETS
    wire [31:0]  now_us;
    wire [47:0]  cfg_n3_mac;
    wire [31:0]  cfg_n3_ip;
    wire [31:0]  cfg_report_teid_base;
    wire [31:0]  cfg_stall_timeout;
    wire [143:0] cfg_du_src_mac;
    wire [143:0] cfg_du_dst_mac;
    wire [95:0]  cfg_du_src_ip;
    wire [95:0]  cfg_du_dst_ip;
    wire [11:0]  cfg_du_poll_shift;
    wire [44:0]  cfg_du_slot_quota;

    wire         tb_valid;
    wire [3:0]   tb_table;
    wire [3:0]   tb_op;
    wire [15:0]  tb_addr;
    wire [255:0] tb_wdata;
    wire [4:0]   tb_done_from;              // session table, bearer_ctx, encap 1 to 3
    wire [14:0]  tb_status_from;
    wire [1279:0] tb_rdata_from;

    wire         sdram_ready;
    wire         sdram_down;
    wire [3:1]   du_busy;
    wire [3:1]   du_frozen;
    wire [3:1]   du_freeze_req;
    wire [127:0] ev;

    // MAC STREAMS AND STATUS
    wire [3:0]   mac_rx_valid, mac_rx_ready, mac_rx_last;
    wire [127:0] mac_rx_data;
    wire [7:0]   mac_rx_empty;
    wire [47:0]  mac_rx_length;
    wire [3:0]   mac_tx_valid, mac_tx_ready, mac_tx_last;
    wire [127:0] mac_tx_data;
    wire [7:0]   mac_tx_empty;
    /* verilator lint_off UNUSEDSIGNAL */ // N3 has no egress scheduler
    wire [3:0]   tx_idle;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */ // N3 has no data frames
    wire [3:0]   egress_tx_valid, egress_tx_ready, egress_tx_last;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [127:0] egress_tx_data;
    wire [7:0]   egress_tx_empty;
    wire [3:0]   inject_valid, inject_ready;
    wire [31:0]  inject_data;
    wire         inject_last;
    wire [1:0]   inject_empty;
    wire [3:0]   punt_valid, punt_last, punt_keep;
    wire [127:0] punt_data;
    wire [7:0]   punt_empty;
    wire [3:0]   rx_alive;
    wire [3:0]   ev_rx_good, ev_rx_fcs, ev_rx_drop, ev_tx_frame;
    wire [27:0]  rx_delay_target;
    wire [27:0]  rx_delay_applied;
    wire [3:0]   rx_delay_busy;
    wire [19:0]  rx_delay_limit;

    // PHY 0 (N3)
    wire [7:0] phy0_rx_pair;
    wire [1:0] phy0_rx_ctl_pair;
    wire [7:0] phy0_tx_pair;
    wire [1:0] phy0_tx_ctl_pair;

    mac_rgmii_io phy0_pins (
        .clk_125    (clk_125),
        .clk_pkt    (clk_pkt),
        .por_pkt    (por_pkt),
        .rxc        (phy0_rxc),
        .rxd_pin    (phy0_rxd),
        .rx_ctl_pin (phy0_rx_ctl),
        .txc_pin    (phy0_txc),
        .txd_pin    (phy0_txd),
        .tx_ctl_pin (phy0_tx_ctl),
        .rxd        (phy0_rx_pair),
        .rx_ctl     (phy0_rx_ctl_pair),
        .txd        (phy0_tx_pair),
        .tx_ctl     (phy0_tx_ctl_pair),
        .tap_target (rx_delay_target[6:0]),
        .tap_count  (rx_delay_applied[6:0]),
        .tap_busy   (rx_delay_busy[0]),
        .tap_limit  (rx_delay_limit[4:0])
    );

    mac mac0 (
        .rgmii_rxc    (phy0_rxc),
        .rgmii_rxd    (phy0_rx_pair),
        .rgmii_rx_ctl (phy0_rx_ctl_pair),
        .rgmii_txd    (phy0_tx_pair),
        .rgmii_tx_ctl (phy0_tx_ctl_pair),
        .clk_125      (clk_125),
        .clk_pkt      (clk_pkt),
        .rst_rx       (rst_rx[0]),
        .rst_tx       (rst_tx[0]),
        .rst_pkt      (rst_pkt),
        .por_rx       (por_rx[0]),
        .por_tx       (por_tx),
        .por_pkt      (por_pkt),
        .rx_valid     (mac_rx_valid[0]),
        .rx_ready     (mac_rx_ready[0]),
        .rx_data      (mac_rx_data[31:0]),
        .rx_last      (mac_rx_last[0]),
        .rx_empty     (mac_rx_empty[1:0]),
        .rx_length    (mac_rx_length[11:0]),
        .tx_valid     (mac_tx_valid[0]),
        .tx_ready     (mac_tx_ready[0]),
        .tx_data      (mac_tx_data[31:0]),
        .tx_last      (mac_tx_last[0]),
        .tx_empty     (mac_tx_empty[1:0]),
        .tx_idle      (tx_idle[0]),
        .rx_alive     (rx_alive[0]),
        .ev_rx_good   (ev_rx_good[0]),
        .ev_rx_fcs    (ev_rx_fcs[0]),
        .ev_rx_drop   (ev_rx_drop[0]),
        .ev_tx_frame  (ev_tx_frame[0])
    );

    // Only host frames are sent toward the core.
    assign egress_tx_valid[0]   = 1'b0;
    assign egress_tx_data[31:0] = 32'd0;
    assign egress_tx_last[0]    = 1'b0;
    assign egress_tx_empty[1:0] = 2'd0;

    // PHY 1 (DU 1)
    wire [7:0] phy1_rx_pair;
    wire [1:0] phy1_rx_ctl_pair;
    wire [7:0] phy1_tx_pair;
    wire [1:0] phy1_tx_ctl_pair;

    mac_rgmii_io phy1_pins (
        .clk_125    (clk_125),
        .clk_pkt    (clk_pkt),
        .por_pkt    (por_pkt),
        .rxc        (phy1_rxc),
        .rxd_pin    (phy1_rxd),
        .rx_ctl_pin (phy1_rx_ctl),
        .txc_pin    (phy1_txc),
        .txd_pin    (phy1_txd),
        .tx_ctl_pin (phy1_tx_ctl),
        .rxd        (phy1_rx_pair),
        .rx_ctl     (phy1_rx_ctl_pair),
        .txd        (phy1_tx_pair),
        .tx_ctl     (phy1_tx_ctl_pair),
        .tap_target (rx_delay_target[13:7]),
        .tap_count  (rx_delay_applied[13:7]),
        .tap_busy   (rx_delay_busy[1]),
        .tap_limit  (rx_delay_limit[9:5])
    );

    mac mac1 (
        .rgmii_rxc    (phy1_rxc),
        .rgmii_rxd    (phy1_rx_pair),
        .rgmii_rx_ctl (phy1_rx_ctl_pair),
        .rgmii_txd    (phy1_tx_pair),
        .rgmii_tx_ctl (phy1_tx_ctl_pair),
        .clk_125      (clk_125),
        .clk_pkt      (clk_pkt),
        .rst_rx       (rst_rx[1]),
        .rst_tx       (rst_tx[1]),
        .rst_pkt      (rst_pkt),
        .por_rx       (por_rx[1]),
        .por_tx       (por_tx),
        .por_pkt      (por_pkt),
        .rx_valid     (mac_rx_valid[1]),
        .rx_ready     (mac_rx_ready[1]),
        .rx_data      (mac_rx_data[63:32]),
        .rx_last      (mac_rx_last[1]),
        .rx_empty     (mac_rx_empty[3:2]),
        .rx_length    (mac_rx_length[23:12]),
        .tx_valid     (mac_tx_valid[1]),
        .tx_ready     (mac_tx_ready[1]),
        .tx_data      (mac_tx_data[63:32]),
        .tx_last      (mac_tx_last[1]),
        .tx_empty     (mac_tx_empty[3:2]),
        .tx_idle      (tx_idle[1]),
        .rx_alive     (rx_alive[1]),
        .ev_rx_good   (ev_rx_good[1]),
        .ev_rx_fcs    (ev_rx_fcs[1]),
        .ev_rx_drop   (ev_rx_drop[1]),
        .ev_tx_frame  (ev_tx_frame[1])
    );

    // PHY 2 (DU 2)
    wire [7:0] phy2_rx_pair;
    wire [1:0] phy2_rx_ctl_pair;
    wire [7:0] phy2_tx_pair;
    wire [1:0] phy2_tx_ctl_pair;

    mac_rgmii_io phy2_pins (
        .clk_125    (clk_125),
        .clk_pkt    (clk_pkt),
        .por_pkt    (por_pkt),
        .rxc        (phy2_rxc),
        .rxd_pin    (phy2_rxd),
        .rx_ctl_pin (phy2_rx_ctl),
        .txc_pin    (phy2_txc),
        .txd_pin    (phy2_txd),
        .tx_ctl_pin (phy2_tx_ctl),
        .rxd        (phy2_rx_pair),
        .rx_ctl     (phy2_rx_ctl_pair),
        .txd        (phy2_tx_pair),
        .tx_ctl     (phy2_tx_ctl_pair),
        .tap_target (rx_delay_target[20:14]),
        .tap_count  (rx_delay_applied[20:14]),
        .tap_busy   (rx_delay_busy[2]),
        .tap_limit  (rx_delay_limit[14:10])
    );

    mac mac2 (
        .rgmii_rxc    (phy2_rxc),
        .rgmii_rxd    (phy2_rx_pair),
        .rgmii_rx_ctl (phy2_rx_ctl_pair),
        .rgmii_txd    (phy2_tx_pair),
        .rgmii_tx_ctl (phy2_tx_ctl_pair),
        .clk_125      (clk_125),
        .clk_pkt      (clk_pkt),
        .rst_rx       (rst_rx[2]),
        .rst_tx       (rst_tx[2]),
        .rst_pkt      (rst_pkt),
        .por_rx       (por_rx[2]),
        .por_tx       (por_tx),
        .por_pkt      (por_pkt),
        .rx_valid     (mac_rx_valid[2]),
        .rx_ready     (mac_rx_ready[2]),
        .rx_data      (mac_rx_data[95:64]),
        .rx_last      (mac_rx_last[2]),
        .rx_empty     (mac_rx_empty[5:4]),
        .rx_length    (mac_rx_length[35:24]),
        .tx_valid     (mac_tx_valid[2]),
        .tx_ready     (mac_tx_ready[2]),
        .tx_data      (mac_tx_data[95:64]),
        .tx_last      (mac_tx_last[2]),
        .tx_empty     (mac_tx_empty[5:4]),
        .tx_idle      (tx_idle[2]),
        .rx_alive     (rx_alive[2]),
        .ev_rx_good   (ev_rx_good[2]),
        .ev_rx_fcs    (ev_rx_fcs[2]),
        .ev_rx_drop   (ev_rx_drop[2]),
        .ev_tx_frame  (ev_tx_frame[2])
    );

    // PHY 3 (DU 3)
    wire [7:0] phy3_rx_pair;
    wire [1:0] phy3_rx_ctl_pair;
    wire [7:0] phy3_tx_pair;
    wire [1:0] phy3_tx_ctl_pair;

    mac_rgmii_io phy3_pins (
        .clk_125    (clk_125),
        .clk_pkt    (clk_pkt),
        .por_pkt    (por_pkt),
        .rxc        (phy3_rxc),
        .rxd_pin    (phy3_rxd),
        .rx_ctl_pin (phy3_rx_ctl),
        .txc_pin    (phy3_txc),
        .txd_pin    (phy3_txd),
        .tx_ctl_pin (phy3_tx_ctl),
        .rxd        (phy3_rx_pair),
        .rx_ctl     (phy3_rx_ctl_pair),
        .txd        (phy3_tx_pair),
        .tx_ctl     (phy3_tx_ctl_pair),
        .tap_target (rx_delay_target[27:21]),
        .tap_count  (rx_delay_applied[27:21]),
        .tap_busy   (rx_delay_busy[3]),
        .tap_limit  (rx_delay_limit[19:15])
    );

    mac mac3 (
        .rgmii_rxc    (phy3_rxc),
        .rgmii_rxd    (phy3_rx_pair),
        .rgmii_rx_ctl (phy3_rx_ctl_pair),
        .rgmii_txd    (phy3_tx_pair),
        .rgmii_tx_ctl (phy3_tx_ctl_pair),
        .clk_125      (clk_125),
        .clk_pkt      (clk_pkt),
        .rst_rx       (rst_rx[3]),
        .rst_tx       (rst_tx[3]),
        .rst_pkt      (rst_pkt),
        .por_rx       (por_rx[3]),
        .por_tx       (por_tx),
        .por_pkt      (por_pkt),
        .rx_valid     (mac_rx_valid[3]),
        .rx_ready     (mac_rx_ready[3]),
        .rx_data      (mac_rx_data[127:96]),
        .rx_last      (mac_rx_last[3]),
        .rx_empty     (mac_rx_empty[7:6]),
        .rx_length    (mac_rx_length[47:36]),
        .tx_valid     (mac_tx_valid[3]),
        .tx_ready     (mac_tx_ready[3]),
        .tx_data      (mac_tx_data[127:96]),
        .tx_last      (mac_tx_last[3]),
        .tx_empty     (mac_tx_empty[7:6]),
        .tx_idle      (tx_idle[3]),
        .rx_alive     (rx_alive[3]),
        .ev_rx_good   (ev_rx_good[3]),
        .ev_rx_fcs    (ev_rx_fcs[3]),
        .ev_rx_drop   (ev_rx_drop[3]),
        .ev_tx_frame  (ev_tx_frame[3])
    );

    // N3 PARSER
    wire        desc_valid, desc_ready;
    wire [31:0] desc_teid;
    wire [5:0]  desc_qfi;
    wire        desc_rqi;
    wire [10:0] desc_len;
    wire        sdu_valid, sdu_ready, sdu_last;
    wire [31:0] sdu_data;
    wire [1:0]  sdu_empty;
    wire        ev_n3_accept, ev_n3_punt, ev_n3_ip_csum, ev_n3_malformed, ev_n3_fifo_drop;
    wire        ev_n3_short, ev_n3_len_mismatch, ev_n3_long;

    n3_parser parser (
        .clk_pkt      (clk_pkt),
        .rst_pkt      (unit_rst[RESET_PARSER]),
        .cfg_n3_mac   (cfg_n3_mac),
        .cfg_n3_ip    (cfg_n3_ip),
        .in_valid     (mac_rx_valid[0]),
        .in_ready     (mac_rx_ready[0]),
        .in_data      (mac_rx_data[31:0]),
        .in_last      (mac_rx_last[0]),
        .in_empty     (mac_rx_empty[1:0]),
        .in_length    (mac_rx_length[11:0]),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_teid    (desc_teid),
        .desc_qfi     (desc_qfi),
        .desc_rqi     (desc_rqi),
        .desc_len     (desc_len),
        .sdu_valid    (sdu_valid),
        .sdu_ready    (sdu_ready),
        .sdu_data     (sdu_data),
        .sdu_last     (sdu_last),
        .sdu_empty    (sdu_empty),
        .ev_accept    (ev_n3_accept),
        .ev_punt      (ev_n3_punt),
        .ev_ip_csum   (ev_n3_ip_csum),
        .ev_malformed (ev_n3_malformed),
        .ev_fifo_drop (ev_n3_fifo_drop),
        .ev_short     (ev_n3_short),
        .ev_length    (ev_n3_len_mismatch),
        .ev_long      (ev_n3_long),
        .punt_valid   (punt_valid[0]),
        .punt_data    (punt_data[31:0]),
        .punt_last    (punt_last[0]),
        .punt_empty   (punt_empty[1:0]),
        .punt_keep    (punt_keep[0])
    );

    // The SDU stream crosses from the parser's output queue to the cipher
    // in another corner of the die, so it is registered on the way.
    wire        cipher_sdu_valid, cipher_sdu_ready, cipher_sdu_last;
    wire [31:0] cipher_sdu_data;
    wire [1:0]  cipher_sdu_empty;

    stream_slice #(.WIDTH(35)) sdu_slice (
        .clk       (clk_pkt),
        .rst       (unit_rst[RESET_SDU_SLICE]),
        .in_valid  (sdu_valid),
        .in_ready  (sdu_ready),
        .in_data   ({sdu_last, sdu_empty, sdu_data}),
        .out_valid (cipher_sdu_valid),
        .out_ready (cipher_sdu_ready),
        .out_data  ({cipher_sdu_last, cipher_sdu_empty, cipher_sdu_data})
    );

    // SESSION TABLE
    wire        cl_valid, cl_ready, cl_hit, cl_rqi;
    wire [10:0] cl_bearer, cl_len;
    wire [5:0]  cl_qfi;
    wire        ev_unknown_teid, ev_no_bearer;

    session_table sessions (
        .clk_pkt         (clk_pkt),
        .rst_pkt         (unit_rst[RESET_SESSIONS]),
        .lk_valid        (desc_valid),
        .lk_ready        (desc_ready),
        .lk_teid         (desc_teid),
        .lk_qfi          (desc_qfi),
        .lk_rqi          (desc_rqi),
        .lk_len          (desc_len),
        .cl_valid        (cl_valid),
        .cl_ready        (cl_ready),
        .cl_hit          (cl_hit),
        .cl_bearer       (cl_bearer),
        .cl_qfi          (cl_qfi),
        .cl_rqi          (cl_rqi),
        .cl_len          (cl_len),
        .tb_valid        (tb_valid),
        .tb_table        (tb_table),
        .tb_op           (tb_op),
        .tb_addr         (tb_addr),
        .tb_wdata        (tb_wdata),
        .tb_done         (tb_done_from[0]),
        .tb_status       (tb_status_from[2:0]),
        .tb_rdata        (tb_rdata_from[255:0]),
        .ev_unknown_teid (ev_unknown_teid),
        .ev_no_bearer    (ev_no_bearer)
    );

    // BEARER CONTEXTS
    // Per-DU buses carry DU k in the k-th slice counted from 1.
    wire         rv_valid, rv_ready, rv_ok, rv_rqi, rv_sn18, rv_sdap;
    wire [10:0]  rv_bearer, rv_len;
    wire [5:0]   rv_qfi;
    wire [31:0]  rv_count;
    wire [14:0]  rv_slot;
    wire [19:0]  rv_ring_entry;
    wire [25:0]  rv_cum_bytes;
    wire [4:0]   rv_bearer_id;
    wire [127:0] rv_key;

    wire         cm_valid, cm_ready, cm_ok;
    wire [10:0]  cm_bearer;
    wire [31:0]  cm_count;
    wire [14:0]  cm_slot;

    wire [3:1]   dq_valid, dq_ready, dq_retx;
    wire [3:1]   sched_idle, port_idle, bp_take;
    wire         rv_bypass;
    wire [1:0]   rv_du;
    wire         bypass_valid;
    wire [1:0]   bypass_du;
    wire [31:0]  bypass_data;
    wire [32:0]  dq_bearer;
    wire [95:0]  dq_count;
    wire [5:0]   dq_generation;

    wire [3:1]   eg_valid, eg_ready, eg_ok, eg_bypass, eg_retx, eg_poll, eg_free;
    wire [3:1]   eg_flush, eg_nopdu;
    wire [53:0]  eg_flush_sn;
    wire [32:0]  eg_bearer, eg_len;
    wire [44:0]  eg_slot;
    wire [71:0]  eg_nru_sn;
    wire [17:0]  eg_ticket;
    wire [3:1]   tk_valid;
    wire [17:0]  tk_id;

    wire [3:1]   rp_valid, rp_ready, rp_foreign, rp_has_hd, rp_has_ht;
    wire [32:0]  rp_bearer;
    wire [53:0]  rp_hd, rp_ht;
    wire [95:0]  rp_dbs;
    wire [23:0]  rp_nranges;
    wire [3:1]   rr_valid, rr_ready;
    wire [71:0]  rr_start, rr_end;

    wire         el_valid, el_set, el_clear;
    wire [1:0]   el_du;
    wire [10:0]  el_bearer;
    wire [3:1]   lr_valid, lr_ready;
    wire [32:0]  lr_bearer;
    wire [95:0]  lr_first, lr_last;
    wire [5:0]   lr_generation;

    wire         meta_req_valid, meta_req_ready, meta_req_write;
    wire [23:0]  meta_req_addr;
    wire [6:0]   meta_req_words;
    wire         meta_wr_valid, meta_wr_ready, meta_wr_done;
    wire [31:0]  meta_wr_data;
    wire         meta_rd_valid, meta_rd_ready, meta_rd_last;
    wire [31:0]  meta_rd_data;
    wire         ring_rd_valid, ring_rd_ready, ring_rd_last;
    wire [31:0]  ring_rd_data;

    wire         ev_ring_full, ev_quota, ev_not_installed, ev_no_slot;
    wire [3:1]   ev_h_range, ev_report_ok, ev_range_merge, ev_resend_low, ev_stall_resend;
    wire [3:1]   ev_discard_unsent, ev_discard_sent;

    bearer_ctx bearers (
        .clk_pkt           (clk_pkt),
        .rst_pkt           (unit_rst[RESET_BEARERS]),
        .now_us            (now_us),
        .cfg_stall_timeout (cfg_stall_timeout),
        .cfg_du_poll_shift (cfg_du_poll_shift),
        .cfg_du_slot_quota (cfg_du_slot_quota),
        .sdram_down        (sdram_down),
        .cl_valid          (cl_valid),
        .cl_ready          (cl_ready),
        .cl_hit            (cl_hit),
        .cl_bearer         (cl_bearer),
        .cl_qfi            (cl_qfi),
        .cl_rqi            (cl_rqi),
        .cl_len            (cl_len),
        .rv_valid          (rv_valid),
        .rv_ready          (rv_ready),
        .rv_ok             (rv_ok),
        .rv_bearer         (rv_bearer),
        .rv_len            (rv_len),
        .rv_qfi            (rv_qfi),
        .rv_rqi            (rv_rqi),
        .rv_count          (rv_count),
        .rv_slot           (rv_slot),
        .rv_ring_entry     (rv_ring_entry),
        .rv_cum_bytes      (rv_cum_bytes),
        .rv_sn18           (rv_sn18),
        .rv_sdap           (rv_sdap),
        .rv_bearer_id      (rv_bearer_id),
        .rv_key            (rv_key),
        .rv_bypass         (rv_bypass),
        .rv_du             (rv_du),
        .cm_valid          (cm_valid),
        .cm_ready          (cm_ready),
        .cm_ok             (cm_ok),
        .cm_bearer         (cm_bearer),
        .cm_count          (cm_count),
        .cm_slot           (cm_slot),
        .dq_valid          (dq_valid),
        .dq_ready          (dq_ready),
        .dq_bearer         (dq_bearer),
        .dq_retx           (dq_retx),
        .dq_count          (dq_count),
        .dq_generation     (dq_generation),
        .port_idle         (port_idle),
        .bp_take           (bp_take),
        .eg_valid          (eg_valid),
        .eg_ready          (eg_ready),
        .eg_ok             (eg_ok),
        .eg_bypass         (eg_bypass),
        .eg_bearer         (eg_bearer),
        .eg_slot           (eg_slot),
        .eg_len            (eg_len),
        .eg_nru_sn         (eg_nru_sn),
        .eg_retx           (eg_retx),
        .eg_poll           (eg_poll),
        .eg_flush          (eg_flush),
        .eg_flush_sn       (eg_flush_sn),
        .eg_nopdu          (eg_nopdu),
        .eg_ticket         (eg_ticket),
        .tk_valid          (tk_valid),
        .tk_id             (tk_id),
        .rp_valid          (rp_valid),
        .rp_ready          (rp_ready),
        .rp_foreign        (rp_foreign),
        .rp_bearer         (rp_bearer),
        .rp_has_hd         (rp_has_hd),
        .rp_hd             (rp_hd),
        .rp_has_ht         (rp_has_ht),
        .rp_ht             (rp_ht),
        .rp_dbs            (rp_dbs),
        .rp_nranges        (rp_nranges),
        .rr_valid          (rr_valid),
        .rr_ready          (rr_ready),
        .rr_start          (rr_start),
        .rr_end            (rr_end),
        .el_valid          (el_valid),
        .el_du             (el_du),
        .el_bearer         (el_bearer),
        .el_set            (el_set),
        .el_clear          (el_clear),
        .lr_valid          (lr_valid),
        .lr_ready          (lr_ready),
        .lr_bearer         (lr_bearer),
        .lr_first          (lr_first),
        .lr_last           (lr_last),
        .lr_generation     (lr_generation),
        .du_busy           (du_busy),
        .du_freeze         (du_freeze_req),
        .du_frozen         (du_frozen),
        .meta_req_valid    (meta_req_valid),
        .meta_req_ready    (meta_req_ready),
        .meta_req_write    (meta_req_write),
        .meta_req_addr     (meta_req_addr),
        .meta_req_words    (meta_req_words),
        .meta_wr_valid     (meta_wr_valid),
        .meta_wr_ready     (meta_wr_ready),
        .meta_wr_data      (meta_wr_data),
        .meta_wr_done      (meta_wr_done),
        .meta_rd_valid     (meta_rd_valid),
        .meta_rd_ready     (meta_rd_ready),
        .meta_rd_data      (meta_rd_data),
        .meta_rd_last      (meta_rd_last),
        .tb_valid          (tb_valid),
        .tb_table          (tb_table),
        .tb_op             (tb_op),
        .tb_addr           (tb_addr),
        .tb_wdata          (tb_wdata),
        .tb_done           (tb_done_from[1]),
        .tb_status         (tb_status_from[5:3]),
        .tb_rdata          (tb_rdata_from[511:256]),
        .ev_ring_full      (ev_ring_full),
        .ev_quota          (ev_quota),
        .ev_not_installed  (ev_not_installed),
        .ev_no_slot        (ev_no_slot),
        .ev_h_range        (ev_h_range),
        .ev_report_ok      (ev_report_ok),
        .ev_range_merge    (ev_range_merge),
        .ev_resend_low     (ev_resend_low),
        .ev_stall_resend   (ev_stall_resend),
        .ev_discard_unsent (ev_discard_unsent),
        .ev_discard_sent   (ev_discard_sent)
    );

    // PDCP BUILDER
    wire        build_req_valid, build_req_ready;
    wire [23:0] build_req_addr;
    wire [6:0]  build_req_words;
    wire        build_wr_valid, build_wr_ready, build_wr_done;
    wire [31:0] build_wr_data;
    wire        ev_commit, ev_commit_fail;

    pdcp_builder builder (
        .clk            (clk_pkt),
        .rst            (unit_rst[RESET_BUILDER]),
        .now_us         (now_us),
        .rv_valid       (rv_valid),
        .rv_ready       (rv_ready),
        .rv_ok          (rv_ok),
        .rv_bearer      (rv_bearer),
        .rv_len         (rv_len),
        .rv_qfi         (rv_qfi),
        .rv_rqi         (rv_rqi),
        .rv_count       (rv_count),
        .rv_slot        (rv_slot),
        .rv_ring_entry  (rv_ring_entry),
        .rv_cum_bytes   (rv_cum_bytes),
        .rv_sn18        (rv_sn18),
        .rv_sdap        (rv_sdap),
        .rv_bearer_id   (rv_bearer_id),
        .rv_key         (rv_key),
        .rv_bypass      (rv_bypass),
        .rv_du          (rv_du),
        .sdu_valid      (cipher_sdu_valid),
        .sdu_ready      (cipher_sdu_ready),
        .sdu_data       (cipher_sdu_data),
        .sdu_last       (cipher_sdu_last),
        .sdu_empty      (cipher_sdu_empty),
        .sd_req_valid   (build_req_valid),
        .sd_req_ready   (build_req_ready),
        /* verilator lint_off PINCONNECTEMPTY */ // fixed direction of this port
        .sd_req_write   (),
        /* verilator lint_on PINCONNECTEMPTY */
        .sd_req_addr    (build_req_addr),
        .sd_req_words   (build_req_words),
        .sd_wr_valid    (build_wr_valid),
        .sd_wr_ready    (build_wr_ready),
        .sd_wr_data     (build_wr_data),
        .sd_wr_done     (build_wr_done),
        .sd_down        (sdram_down),
        .cm_valid       (cm_valid),
        .cm_ready       (cm_ready),
        .cm_ok          (cm_ok),
        .cm_bearer      (cm_bearer),
        .cm_count       (cm_count),
        .cm_slot        (cm_slot),
        .bypass_valid   (bypass_valid),
        .bypass_du      (bypass_du),
        .bypass_data    (bypass_data),
        .ev_commit      (ev_commit),
        .ev_commit_fail (ev_commit_fail)
    );

    // SDRAM CONTROLLER
    wire [3:1]  egress_req_valid, egress_req_ready;
    wire [71:0] egress_req_addr;
    wire [20:0] egress_req_words;
    wire [3:1]  egress_rd_valid, egress_rd_ready, egress_rd_last;
    wire [95:0] egress_rd_data;

    // Ring and history words are registered on their way to bearer_ctx,
    // because the discard test's arithmetic follows them in the same cycle
    // and the read buffer's block RAM output has no register of its own.
    stream_slice #(.WIDTH(33)) ring_read_slice (
        .clk       (clk_pkt),
        .rst       (unit_rst[RESET_MEMORY]),
        .in_valid  (ring_rd_valid),
        .in_ready  (ring_rd_ready),
        .in_data   ({ring_rd_last, ring_rd_data}),
        .out_valid (meta_rd_valid),
        .out_ready (meta_rd_ready),
        .out_data  ({meta_rd_last, meta_rd_data})
    );

    sdram_ctrl #(.IO_REGISTERS(1)) memory (
        .clk_125       (clk_125),
        .clk_sdram     (clk_sdram),
        .clk_pkt       (clk_pkt),
        .rst_sdram     (rst_sdram),
        .rst_pkt       (unit_rst[RESET_MEMORY]),
        .por_sdram     (por_sdram),
        .por_pkt       (por_pkt),
        .sdram_ready   (sdram_ready),
        .sdram_down    (sdram_down),
        .p0_req_valid  (meta_req_valid),
        .p0_req_ready  (meta_req_ready),
        .p0_req_write  (meta_req_write),
        .p0_req_addr   (meta_req_addr),
        .p0_req_words  (meta_req_words),
        .p0_wr_valid   (meta_wr_valid),
        .p0_wr_ready   (meta_wr_ready),
        .p0_wr_data    (meta_wr_data),
        .p0_wr_done    (meta_wr_done),
        .p0_rd_valid   (ring_rd_valid),
        .p0_rd_ready   (ring_rd_ready),
        .p0_rd_data    (ring_rd_data),
        .p0_rd_last    (ring_rd_last),
        .p1_req_valid  (build_req_valid),
        .p1_req_ready  (build_req_ready),
        .p1_req_addr   (build_req_addr),
        .p1_req_words  (build_req_words),
        .p1_wr_valid   (build_wr_valid),
        .p1_wr_ready   (build_wr_ready),
        .p1_wr_data    (build_wr_data),
        .p1_wr_done    (build_wr_done),
        .p2_req_valid  (egress_req_valid[1]),
        .p2_req_ready  (egress_req_ready[1]),
        .p2_req_addr   (egress_req_addr[23:0]),
        .p2_req_words  (egress_req_words[6:0]),
        .p2_rd_valid   (egress_rd_valid[1]),
        .p2_rd_ready   (egress_rd_ready[1]),
        .p2_rd_data    (egress_rd_data[31:0]),
        .p2_rd_last    (egress_rd_last[1]),
        .p3_req_valid  (egress_req_valid[2]),
        .p3_req_ready  (egress_req_ready[2]),
        .p3_req_addr   (egress_req_addr[47:24]),
        .p3_req_words  (egress_req_words[13:7]),
        .p3_rd_valid   (egress_rd_valid[2]),
        .p3_rd_ready   (egress_rd_ready[2]),
        .p3_rd_data    (egress_rd_data[63:32]),
        .p3_rd_last    (egress_rd_last[2]),
        .p4_req_valid  (egress_req_valid[3]),
        .p4_req_ready  (egress_req_ready[3]),
        .p4_req_addr   (egress_req_addr[71:48]),
        .p4_req_words  (egress_req_words[20:14]),
        .p4_rd_valid   (egress_rd_valid[3]),
        .p4_rd_ready   (egress_rd_ready[3]),
        .p4_rd_data    (egress_rd_data[95:64]),
        .p4_rd_last    (egress_rd_last[3]),
        .sdram_clk     (sdram_clk),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq)
    );

    // DU EGRESS AND REPORTS
    wire [3:1] ev_report_bad, ev_du_frame, ev_du_retx, ev_du_flush, ev_du_nopdu;
    wire [2:0] ev_du_punt, ev_report_ip, ev_report_udp, ev_report_gtpu, ev_report_nru;

    genvar du;

    generate
        for (du = 1; du <= 3; du = du + 1) begin : du_port
            report_parser #(.DU(du)) reports (
                .clk_pkt              (clk_pkt),
                .rst_pkt              (unit_rst[RESET_DU + 4*(du-1)]),
                .in_valid             (mac_rx_valid[du]),
                .in_ready             (mac_rx_ready[du]),
                .in_data              (mac_rx_data[32*du +: 32]),
                .in_last              (mac_rx_last[du]),
                .in_empty             (mac_rx_empty[2*du +: 2]),
                .in_length            (mac_rx_length[12*du +: 12]),
                .cfg_du_src_mac       (cfg_du_src_mac),
                .cfg_du_src_ip        (cfg_du_src_ip),
                .cfg_report_teid_base (cfg_report_teid_base),
                .rp_valid             (rp_valid[du]),
                .rp_ready             (rp_ready[du]),
                .rp_foreign           (rp_foreign[du]),
                .rp_bearer            (rp_bearer[11*du-1 -: 11]),
                .rp_has_hd            (rp_has_hd[du]),
                .rp_hd                (rp_hd[18*du-1 -: 18]),
                .rp_has_ht            (rp_has_ht[du]),
                .rp_ht                (rp_ht[18*du-1 -: 18]),
                .rp_dbs               (rp_dbs[32*du-1 -: 32]),
                .rp_nranges           (rp_nranges[8*du-1 -: 8]),
                .rr_valid             (rr_valid[du]),
                .rr_ready             (rr_ready[du]),
                .rr_start             (rr_start[24*du-1 -: 24]),
                .rr_end               (rr_end[24*du-1 -: 24]),
                .punt_valid           (punt_valid[du]),
                .punt_data            (punt_data[32*du +: 32]),
                .punt_last            (punt_last[du]),
                .punt_empty           (punt_empty[2*du +: 2]),
                .punt_keep            (punt_keep[du]),
                .ev_report_bad        (ev_report_bad[du]),
                .ev_bad_ip            (ev_report_ip[du-1]),
                .ev_bad_udp           (ev_report_udp[du-1]),
                .ev_bad_gtpu          (ev_report_gtpu[du-1]),
                .ev_bad_nru           (ev_report_nru[du-1]),
                .ev_punt              (ev_du_punt[du-1])
            );

            scheduler #(.DU(du)) choose (
                .clk_pkt    (clk_pkt),
                .rst_pkt    (unit_rst[RESET_DU + 4*(du-1) + 1]),
                .el_valid   (el_valid),
                .el_du      (el_du),
                .el_bearer  (el_bearer),
                .el_set     (el_set),
                .el_clear   (el_clear),
                .lr_valid   (lr_valid[du]),
                .lr_ready   (lr_ready[du]),
                .lr_bearer  (lr_bearer[11*du-1 -: 11]),
                .lr_first   (lr_first[32*du-1 -: 32]),
                .lr_last    (lr_last[32*du-1 -: 32]),
                .lr_generation (lr_generation[2*du-1 -: 2]),
                .dq_valid   (dq_valid[du]),
                .dq_ready   (dq_ready[du]),
                .dq_bearer  (dq_bearer[11*du-1 -: 11]),
                .dq_retx    (dq_retx[du]),
                .dq_count   (dq_count[32*du-1 -: 32]),
                .dq_generation (dq_generation[2*du-1 -: 2]),
                .eg_free    (eg_free[du]),
                .bp_take    (bp_take[du]),
                .idle       (sched_idle[du]),
                .du_frozen  (du_frozen[du]),
                .sdram_down (sdram_down)
            );

            // A port is idle for the bypass with nothing open or waiting in its
            // scheduler, its TX FIFO empty and no injected frame waiting.
            assign port_idle[du] = sched_idle[du] && tx_idle[du] && !inject_valid[du];

            // Results are registered between bearer_ctx and the egress, so
            // the egress's ready never reaches the ring-read retire logic.
            wire        result_valid, result_ready, result_ok, result_bypass, result_retx, result_poll;
            wire        result_flush, result_nopdu;
            wire [10:0] result_bearer, result_len;
            wire [14:0] result_slot;
            wire [23:0] result_nru_sn;
            wire [17:0] result_flush_sn;
            wire [5:0]  result_ticket;

            stream_slice #(.WIDTH(91)) result_slice (
                .clk       (clk_pkt),
                .rst       (unit_rst[RESET_DU + 4*(du-1) + 2]),
                .in_valid  (eg_valid[du]),
                .in_ready  (eg_ready[du]),
                .in_data   ({eg_ok[du], eg_bypass[du], eg_bearer[11*du-1 -: 11], eg_slot[15*du-1 -: 15],
                             eg_len[11*du-1 -: 11], eg_nru_sn[24*du-1 -: 24], eg_retx[du],
                             eg_poll[du], eg_flush[du], eg_flush_sn[18*du-1 -: 18], eg_nopdu[du],
                             eg_ticket[6*du-1 -: 6]}),
                .out_valid (result_valid),
                .out_ready (result_ready),
                .out_data  ({result_ok, result_bypass, result_bearer, result_slot, result_len, result_nru_sn,
                             result_retx, result_poll, result_flush, result_flush_sn, result_nopdu,
                             result_ticket})
            );

            nru_encap #(.DU(du)) encap (
                .clk_pkt        (clk_pkt),
                .rst_pkt        (unit_rst[RESET_DU + 4*(du-1) + 3]),
                .eg_valid       (result_valid),
                .eg_ready       (result_ready),
                .eg_ok          (result_ok),
                .eg_bypass      (result_bypass),
                .eg_bearer      (result_bearer),
                .eg_slot        (result_slot),
                .eg_len         (result_len),
                .eg_nru_sn      (result_nru_sn),
                .eg_retx        (result_retx),
                .eg_poll        (result_poll),
                .eg_flush       (result_flush),
                .eg_flush_sn    (result_flush_sn),
                .eg_nopdu       (result_nopdu),
                .eg_ticket      (result_ticket),
                .eg_free        (eg_free[du]),
                .tk_valid       (tk_valid[du]),
                .tk_id          (tk_id[6*du-1 -: 6]),
                .sd_req_valid   (egress_req_valid[du]),
                .sd_req_ready   (egress_req_ready[du]),
                /* verilator lint_off PINCONNECTEMPTY */ // fixed direction of this port
                .sd_req_write   (),
                /* verilator lint_on PINCONNECTEMPTY */
                .sd_req_addr    (egress_req_addr[24*du-1 -: 24]),
                .sd_req_words   (egress_req_words[7*du-1 -: 7]),
                .sd_rd_valid    (egress_rd_valid[du]),
                .sd_rd_ready    (egress_rd_ready[du]),
                .sd_rd_data     (egress_rd_data[32*du-1 -: 32]),
                .sd_rd_last     (egress_rd_last[du]),
                .sdram_down     (sdram_down),
                .bypass_valid   (bypass_valid),
                .bypass_du      (bypass_du),
                .bypass_data    (bypass_data),
                .tx_valid       (egress_tx_valid[du]),
                .tx_ready       (egress_tx_ready[du]),
                .tx_data        (egress_tx_data[32*du +: 32]),
                .tx_last        (egress_tx_last[du]),
                .tx_empty       (egress_tx_empty[2*du +: 2]),
                .tb_valid       (tb_valid),
                .tb_table       (tb_table),
                .tb_op          (tb_op),
                .tb_addr        (tb_addr),
                .tb_wdata       (tb_wdata),
                .tb_done        (tb_done_from[du + 1]),
                .tb_status      (tb_status_from[3*du+5 -: 3]),
                .tb_rdata       (tb_rdata_from[256*du+511 -: 256]),
                .cfg_du_src_mac (cfg_du_src_mac),
                .cfg_du_dst_mac (cfg_du_dst_mac),
                .cfg_du_src_ip  (cfg_du_src_ip),
                .cfg_du_dst_ip  (cfg_du_dst_ip),
                .ev_frame       (ev_du_frame[du]),
                .ev_retx        (ev_du_retx[du]),
                .ev_flush_sent  (ev_du_flush[du]),
                .ev_nopdu_sent  (ev_du_nopdu[du])
            );
        end
    endgenerate

    // TRANSMIT MULTIPLEXERS
    genvar tx;

    generate
        for (tx = 0; tx < 4; tx = tx + 1) begin : tx_port
            tx_merge merge (
                .clk          (clk_pkt),
                .rst          (unit_rst[RESET_MERGE + tx]),
                .in_valid     (egress_tx_valid[tx]),
                .in_ready     (egress_tx_ready[tx]),
                .in_data      (egress_tx_data[32*tx +: 32]),
                .in_last      (egress_tx_last[tx]),
                .in_empty     (egress_tx_empty[2*tx +: 2]),
                .inject_valid (inject_valid[tx]),
                .inject_ready (inject_ready[tx]),
                .inject_data  (inject_data),
                .inject_last  (inject_last),
                .inject_empty (inject_empty),
                .tx_valid     (mac_tx_valid[tx]),
                .tx_ready     (mac_tx_ready[tx]),
                .tx_data      (mac_tx_data[32*tx +: 32]),
                .tx_last      (mac_tx_last[tx]),
                .tx_empty     (mac_tx_empty[2*tx +: 2])
            );
        end
    endgenerate

    // PUNT AND INJECT BUFFERS
    wire        punt_pop, punt_read, punt_done, punt_committed;
    wire [31:0] punt_rdata, punt_head;
    wire        inject_write, inject_command;
    wire [2:0]  inject_status;
    wire [8:0]  buffer_index;
    wire [31:0] buffer_wdata;
    wire [3:0]  ev_punt_overflow, ev_inject_sent;

    punt_buffer punts (
        .clk         (clk_pkt),
        .rst         (unit_rst[RESET_PUNTS]),
        .punt_valid  (punt_valid),
        .punt_data   (punt_data),
        .punt_last   (punt_last),
        .punt_empty  (punt_empty),
        .punt_keep   (punt_keep),
        .pop         (punt_pop),
        .read        (punt_read),
        .read_index  (buffer_index),
        .read_done   (punt_done),
        .read_data   (punt_rdata),
        .head        (punt_head),
        .committed   (punt_committed),
        .ev_overflow (ev_punt_overflow)
    );

    inject_buffer injects (
        .clk          (clk_pkt),
        .rst          (unit_rst[RESET_INJECTS]),
        .write        (inject_write),
        .write_index  (buffer_index),
        .write_data   (buffer_wdata),
        .command      (inject_command),
        .command_word (buffer_wdata),
        .status       (inject_status),
        .out_valid    (inject_valid),
        .out_ready    (inject_ready),
        .out_data     (inject_data),
        .out_last     (inject_last),
        .out_empty    (inject_empty),
        .ev_sent      (ev_inject_sent)
    );

    // HOST PORT
    wire       host_irq_n;
    wire [3:0] qspi_io_out;
    wire       qspi_io_oe;
    wire       mdio_left_out, mdio_left_oe;
    wire       mdio_right_out, mdio_right_oe;
    wire       tb_done;
    wire [2:0] tb_status;
    wire [255:0] tb_rdata;

    // Units that are not addressed hold their answer at zero.
    assign tb_done   = |tb_done_from;
    assign tb_status = tb_status_from[2:0] | tb_status_from[5:3] | tb_status_from[8:6] |
                       tb_status_from[11:9] | tb_status_from[14:12];
    assign tb_rdata  = tb_rdata_from[255:0] | tb_rdata_from[511:256] | tb_rdata_from[767:512] |
                       tb_rdata_from[1023:768] | tb_rdata_from[1279:1024];

    host_port #(.IO_REGISTERS(1)) host (
        .qspi_sck               (qspi_sck),
        .qspi_cs_n              (qspi_cs_n),
        .qspi_io_i              (qspi_io),
        .qspi_io_o              (qspi_io_out),
        .qspi_io_oe             (qspi_io_oe),
        .reset_n                (reset_n),
        .clk_pkt                (clk_pkt),
        .rst_pkt                (unit_rst[RESET_HOST]),
        .rst_mdio               (unit_rst[RESET_MDIO +: 2]),
        .por_pkt                (por_pkt),
        .irq_n                  (host_irq_n),
        .now_us                 (now_us),
        .soft_rx                (soft_rx),
        .soft_tx                (soft_tx),
        .soft_sdram             (soft_sdram),
        .soft_pkt               (soft_pkt),
        .pll_lock               (pll_lock),
        .phase_step             (phase_step),
        .phase_dir              (phase_dir),
        .rx_alive               (rx_alive),
        .sdram_ready            (sdram_ready),
        .sdram_down             (sdram_down),
        .du_frozen              (du_frozen),
        .du_busy                (du_busy),
        .du_freeze_req          (du_freeze_req),
        .ev                     (ev),
        .cfg_n3_mac             (cfg_n3_mac),
        .cfg_n3_ip              (cfg_n3_ip),
        .cfg_report_teid_base   (cfg_report_teid_base),
        .cfg_stall_timeout      (cfg_stall_timeout),
        .cfg_du_src_mac         (cfg_du_src_mac),
        .cfg_du_dst_mac         (cfg_du_dst_mac),
        .cfg_du_src_ip          (cfg_du_src_ip),
        .cfg_du_dst_ip          (cfg_du_dst_ip),
        /* verilator lint_off PINCONNECTEMPTY */ // read by the supervision inside host_port
        .cfg_du_report_interval (),
        /* verilator lint_on PINCONNECTEMPTY */
        .cfg_du_poll_shift      (cfg_du_poll_shift),
        .cfg_du_slot_quota      (cfg_du_slot_quota),
        .tb_valid               (tb_valid),
        .tb_table               (tb_table),
        .tb_op                  (tb_op),
        .tb_addr                (tb_addr),
        .tb_wdata               (tb_wdata),
        .tb_done                (tb_done),
        .tb_status              (tb_status),
        .tb_rdata               (tb_rdata),
        .mdc_left               (mdc_left),
        .mdio_left_o            (mdio_left_out),
        .mdio_left_oe           (mdio_left_oe),
        .mdio_left_i            (mdio_left),
        .mdc_right              (mdc_right),
        .mdio_right_o           (mdio_right_out),
        .mdio_right_oe          (mdio_right_oe),
        .mdio_right_i           (mdio_right),
        .phy_reset_left_n       (phy_reset_left_n),
        .phy_reset_right_n      (phy_reset_right_n),
        .rx_delay_target        (rx_delay_target),
        .rx_delay_applied       (rx_delay_applied),
        .rx_delay_busy          (rx_delay_busy),
        .rx_delay_limit         (rx_delay_limit),
        .punt_pop               (punt_pop),
        .punt_read              (punt_read),
        .punt_done              (punt_done),
        .punt_rdata             (punt_rdata),
        .punt_head              (punt_head),
        .punt_committed         (punt_committed),
        .inject_write           (inject_write),
        .inject_command         (inject_command),
        .inject_status          (inject_status),
        .buffer_index           (buffer_index),
        .buffer_wdata           (buffer_wdata)
    );

    // HOST AND MANAGEMENT PINS
    // IRQ_N is push-pull, so it goes to one host input and is never wired-OR.
    assign qspi_io    = qspi_io_oe ? qspi_io_out : 4'bzzzz;
    assign irq_n      = host_irq_n;
    assign mdio_left  = mdio_left_oe ? mdio_left_out : 1'bz;
    assign mdio_right = mdio_right_oe ? mdio_right_out : 1'bz;

    // EVENT COUNTERS
    assign ev[3:0]   = ev_rx_good;
    assign ev[7:4]   = ev_rx_fcs;
    assign ev[11:8]  = ev_rx_drop;
    assign ev[15:12] = ev_tx_frame;
    assign ev[16]    = ev_n3_accept;
    assign ev[17]    = ev_n3_punt;
    assign ev[18]    = ev_n3_ip_csum;
    assign ev[19]    = ev_n3_malformed;
    assign ev[20]    = ev_unknown_teid;
    assign ev[21]    = ev_no_bearer;
    assign ev[22]    = ev_ring_full;
    assign ev[23]    = ev_quota;
    assign ev[24]    = ev_not_installed;
    assign ev[25]    = ev_no_slot;
    assign ev[26]    = ev_commit;
    assign ev[27]    = ev_commit_fail;
    assign ev[30:28] = ev_report_ok;
    assign ev[33:31] = ev_report_bad;
    assign ev[36:34] = ev_h_range;
    assign ev[39:37] = ev_range_merge;
    assign ev[42:40] = ev_resend_low;
    assign ev[45:43] = ev_du_frame;
    assign ev[48:46] = ev_du_retx;
    assign ev[51:49] = ev_stall_resend;
    assign ev[52]    = ev_n3_fifo_drop;
    assign ev[53]    = ev_n3_short;
    assign ev[54]    = ev_n3_len_mismatch;
    assign ev[55]    = ev_n3_long;
    assign ev[59:56] = ev_punt_overflow;
    assign ev[63:60] = ev_inject_sent;
    assign ev[66:64] = ev_du_punt;
    assign ev[69:67] = ev_report_ip;
    assign ev[72:70] = ev_report_udp;
    assign ev[75:73] = ev_report_gtpu;
    assign ev[78:76] = ev_report_nru;
    assign ev[81:79]  = ev_discard_unsent;
    assign ev[84:82]  = ev_discard_sent;
    assign ev[87:85]  = ev_du_flush;
    assign ev[90:88]  = ev_du_nopdu;
    assign ev[127:91] = 37'd0;

endmodule

`default_nettype wire
