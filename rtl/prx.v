// Sounding-PRX top level: USB 3 link and protocol proxy toward the fiber
module prx #(
    parameter EP_CONTEXTS = 8
) (
    // clocks and resets
    input  wire        core_clk,
    input  wire        pcs_clk,
    input  wire        core_rst_n,
    input  wire        pcs_rst_n,

    // USB PHY, west
    input  wire [31:0] usb_rx_data,
    input  wire [3:0]  usb_rx_datak,
    input  wire        usb_rx_valid,
    input  wire        usb_u0,
    input  wire        usb_recovery,
    output wire [31:0] usb_tx_data,
    output wire [3:0]  usb_tx_datak,
    output wire        usb_recovery_req,

    // fiber SerDes, east
    input  wire [31:0] fib_rx_data,
    input  wire [3:0]  fib_rx_datak,
    input  wire        fib_rx_valid,
    input  wire        fib_link_up,
    output wire [31:0] fib_tx_data,
    output wire [3:0]  fib_tx_datak,

    // AHB-Lite slave, north
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // scan, north
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // USB receive to proxy and u2f buffer
    wire        usb_link_up;
    wire        usb_link_resume;
    wire [2:0]  usb_rx_last_seq;
    wire        usb_hdr_valid;
    wire [95:0] usb_hdr_data;
    wire        usb_pl_valid;
    wire [63:0] usb_pl_data;
    wire        usb_pl_first;
    wire        usb_pl_last;
    wire [3:0]  usb_pl_bytes;
    wire        usb_pl_end;
    wire        usb_pl_good;

    // USB link commands between receive and transmit
    wire        usb_lgood_rx_valid;
    wire [2:0]  usb_lgood_rx_seq;
    wire        usb_lcrd_rx_valid;
    wire [1:0]  usb_lcrd_rx_index;
    wire        usb_lrty_rx;
    wire        usb_lbad_rx;
    wire        usb_send_lgood_valid;
    wire [2:0]  usb_send_lgood_seq;
    wire        usb_send_lbad;

    // proxy to USB transmit
    wire        usb_tx_valid;
    wire [95:0] usb_tx_hdr;
    wire        usb_tx_has_data;
    wire [3:0]  usb_tx_slot;
    wire [10:0] usb_tx_length;
    wire        usb_tx_ready;
    wire        usb_tx_done;

    // proxy to fiber transmit
    wire        fwd_valid;
    wire [95:0] fwd_hdr;
    wire        fwd_has_data;
    wire [3:0]  fwd_slot;
    wire [10:0] fwd_length;
    wire        fwd_ready;
    wire [4:0]  far_slot_credit;
    wire [7:0]  far_hdr_credit;

    // fiber receive to proxy
    wire        frx_valid;
    wire [95:0] frx_hdr;
    wire        frx_has_data;
    wire [3:0]  frx_slot;
    wire [10:0] frx_length;
    wire        frx_ready;

    // u2f buffer
    wire        u2f_store;
    wire [3:0]  u2f_wr_slot;
    wire [7:0]  u2f_wr_level;
    wire        u2f_wr_open;
    wire        u2f_wr_end;
    wire        u2f_wr_good;
    wire [4:0]  u2f_free_slots;
    wire        u2f_free_valid;
    wire [3:0]  u2f_free_slot;
    wire        u2f_wait_abort;
    wire [3:0]  u2f_wait_slot;
    wire        u2f_zero_end;
    wire        u2f_zero_good;
    wire        u2f_rd_start;
    wire [3:0]  u2f_rd_slot;
    wire [7:0]  u2f_rd_words;
    wire        u2f_rd_abort;
    wire        u2f_rd_valid;
    wire [63:0] u2f_rd_data;
    wire        u2f_rd_last;
    wire        u2f_rd_ready;
    wire         u2f_hq_wr_valid;
    wire [6:0]   u2f_hq_wr_index;
    wire [127:0] u2f_hq_wr_data;
    wire         u2f_hq_wr_ready;
    wire         u2f_hq_rd_request;
    wire [6:0]   u2f_hq_rd_index;
    wire         u2f_hq_rd_ready;
    wire         u2f_hq_rd_valid;
    wire [127:0] u2f_hq_rd_data;

    // f2u buffer
    wire        f2u_pl_valid;
    wire [63:0] f2u_pl_data;
    wire        f2u_pl_first;
    wire        f2u_pl_end;
    wire        f2u_pl_good;
    wire        f2u_store;
    wire [3:0]  f2u_wr_slot;
    wire        f2u_wr_open;
    wire        f2u_wr_end;
    wire        f2u_wr_good;
    wire [4:0]  f2u_free_slots;
    wire        f2u_release_valid;
    wire [3:0]  f2u_release_slot;
    wire        f2u_discard_valid;
    wire [3:0]  f2u_discard_slot;
    wire        f2u_rd_start;
    wire [3:0]  f2u_rd_slot;
    wire [7:0]  f2u_rd_words;
    wire        f2u_rd_valid;
    wire [63:0] f2u_rd_data;
    wire        f2u_rd_last;
    wire        f2u_rd_ready;
    wire         f2u_hq_wr_valid;
    wire [6:0]   f2u_hq_wr_index;
    wire [127:0] f2u_hq_wr_data;
    wire         f2u_hq_wr_ready;
    wire         f2u_hq_rd_request;
    wire [6:0]   f2u_hq_rd_index;
    wire         f2u_hq_rd_ready;
    wire         f2u_hq_rd_valid;
    wire [127:0] f2u_hq_rd_data;

    // long link between fiber receive and transmit
    wire        fib_link_up_sync;
    wire        far_ack_valid;
    wire [7:0]  far_ack_seq;
    wire        far_ack_nak;
    wire        far_ack_start;
    wire [3:0]  far_ack_epoch;
    wire [7:0]  far_ack_free_slots;
    wire [7:0]  far_ack_free_headers;
    wire        far_link_start;
    wire        far_link_reset;
    wire        far_start_halted;
    wire        context_held;
    wire        tx_opened_once;
    wire        tx_started_once;
    wire        ack_request;
    wire        ack_nak;
    wire        ack_start;
    wire        ack_halted;
    wire [7:0]  ack_seq;
    wire [3:0]  ack_epoch;
    wire [7:0]  ack_free_slots;
    wire [7:0]  ack_free_headers;
    wire        ack_sent;
    wire        fib_hq_space_ok;
    wire        proxy_hdr_space_ok;

    // configuration and status
    wire        cfg_role;
    wire        cfg_fib_tx_enable;
    wire [15:0] cfg_replay_timeout;
    wire [1:0]  cfg_prefetch_depth;
    wire        session_open;
    wire [3:0]  tx_epoch;
    wire [3:0]  rx_epoch;

    // counter events
    wire        cnt_usb_headers_rx;
    wire        cnt_usb_crc_errors;
    wire        cnt_usb_lbad_sent;
    wire        cnt_usb_retries;
    wire        cnt_fib_frames_tx;
    wire        cnt_fib_frames_rx;
    wire        cnt_fib_replays;
    wire        cnt_fib_errors;
    wire        cnt_nrdy_sent;
    wire        cnt_erdy_sent;
    wire        cnt_context_misses;
    wire        cnt_payload_aborts;

    usb_rx u_usb_rx (
        .pcs_clk          (pcs_clk),
        .pcs_rst_n        (pcs_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .usb_rx_data      (usb_rx_data),
        .usb_rx_datak     (usb_rx_datak),
        .usb_rx_valid     (usb_rx_valid),
        .usb_u0           (usb_u0),
        .usb_recovery     (usb_recovery),
        .link_up          (usb_link_up),
        .link_resume      (usb_link_resume),
        .hdr_valid        (usb_hdr_valid),
        .hdr_data         (usb_hdr_data),
        .pl_valid         (usb_pl_valid),
        .pl_data          (usb_pl_data),
        .pl_first         (usb_pl_first),
        .pl_last          (usb_pl_last),
        .pl_bytes         (usb_pl_bytes),
        .pl_end           (usb_pl_end),
        .pl_good          (usb_pl_good),
        .lgood_rx_valid   (usb_lgood_rx_valid),
        .lgood_rx_seq     (usb_lgood_rx_seq),
        .lcrd_rx_valid    (usb_lcrd_rx_valid),
        .lcrd_rx_index    (usb_lcrd_rx_index),
        .lrty_rx          (usb_lrty_rx),
        .lbad_rx          (usb_lbad_rx),
        .send_lgood_valid (usb_send_lgood_valid),
        .send_lgood_seq   (usb_send_lgood_seq),
        .send_lbad        (usb_send_lbad),
        .rx_last_seq      (usb_rx_last_seq),
        .cnt_headers      (cnt_usb_headers_rx),
        .cnt_crc_errors   (cnt_usb_crc_errors),
        .cnt_lbad         (cnt_usb_lbad_sent)
    );

    usb_tx u_usb_tx (
        .pcs_clk          (pcs_clk),
        .pcs_rst_n        (pcs_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .usb_u0           (usb_u0),
        .usb_recovery     (usb_recovery),
        .link_up          (usb_link_up),
        .link_resume      (usb_link_resume),
        .rx_last_seq      (usb_rx_last_seq),
        .lgood_rx_valid   (usb_lgood_rx_valid),
        .lgood_rx_seq     (usb_lgood_rx_seq),
        .lcrd_rx_valid    (usb_lcrd_rx_valid),
        .lcrd_rx_index    (usb_lcrd_rx_index),
        .lrty_rx          (usb_lrty_rx),
        .lbad_rx          (usb_lbad_rx),
        .send_lgood_valid (usb_send_lgood_valid),
        .send_lgood_seq   (usb_send_lgood_seq),
        .send_lbad        (usb_send_lbad),
        .hq_space_ok      (fib_hq_space_ok & proxy_hdr_space_ok),
        .role             (cfg_role),
        .rx_hdr_valid     (usb_hdr_valid),
        .rx_hdr_head      (usb_hdr_data[8:0]),
        .usb_tx_data      (usb_tx_data),
        .usb_tx_datak     (usb_tx_datak),
        .usb_recovery_req (usb_recovery_req),
        .tx_valid         (usb_tx_valid),
        .tx_hdr           (usb_tx_hdr),
        .tx_has_data      (usb_tx_has_data),
        .tx_slot          (usb_tx_slot),
        .tx_length        (usb_tx_length),
        .tx_ready         (usb_tx_ready),
        .rd_start         (f2u_rd_start),
        .rd_slot          (f2u_rd_slot),
        .rd_words         (f2u_rd_words),
        .rd_valid         (f2u_rd_valid),
        .rd_data          (f2u_rd_data),
        .rd_last          (f2u_rd_last),
        .rd_ready         (f2u_rd_ready),
        .tx_done          (usb_tx_done),
        .cnt_retries      (cnt_usb_retries)
    );

    packet_buffer u_buf_u2f (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .pl_valid       (usb_pl_valid),
        .pl_data        (usb_pl_data),
        .pl_first       (usb_pl_first),
        .pl_end         (usb_pl_end),
        .pl_good        (usb_pl_good),
        .store          (u2f_store),
        .wr_slot        (u2f_wr_slot),
        .wr_level       (u2f_wr_level),
        .wr_open        (u2f_wr_open),
        .wr_end         (u2f_wr_end),
        .wr_good        (u2f_wr_good),
        .free_a_valid   (u2f_free_valid),
        .free_a_slot    (u2f_free_slot),
        .free_b_valid   (1'b0),
        .free_b_slot    (4'd0),
        .free_slots     (u2f_free_slots),
        .rd_start       (u2f_rd_start),
        .rd_slot        (u2f_rd_slot),
        .rd_words       (u2f_rd_words),
        .rd_abort       (u2f_rd_abort),
        .rd_valid       (u2f_rd_valid),
        .rd_data        (u2f_rd_data),
        .rd_last        (u2f_rd_last),
        .rd_ready       (u2f_rd_ready),
        .hq_wr_valid    (u2f_hq_wr_valid),
        .hq_wr_index    (u2f_hq_wr_index),
        .hq_wr_data     (u2f_hq_wr_data),
        .hq_wr_ready    (u2f_hq_wr_ready),
        .hq_rd_valid_in (u2f_hq_rd_request),
        .hq_rd_index    (u2f_hq_rd_index),
        .hq_rd_ready    (u2f_hq_rd_ready),
        .hq_rd_valid    (u2f_hq_rd_valid),
        .hq_rd_data     (u2f_hq_rd_data)
    );

    packet_buffer u_buf_f2u (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .pl_valid       (f2u_pl_valid),
        .pl_data        (f2u_pl_data),
        .pl_first       (f2u_pl_first),
        .pl_end         (f2u_pl_end),
        .pl_good        (f2u_pl_good),
        .store          (f2u_store),
        .wr_slot        (f2u_wr_slot),
        .wr_level       (),
        .wr_open        (f2u_wr_open),
        .wr_end         (f2u_wr_end),
        .wr_good        (f2u_wr_good),
        .free_a_valid   (f2u_release_valid),
        .free_a_slot    (f2u_release_slot),
        .free_b_valid   (f2u_discard_valid),
        .free_b_slot    (f2u_discard_slot),
        .free_slots     (f2u_free_slots),
        .rd_start       (f2u_rd_start),
        .rd_slot        (f2u_rd_slot),
        .rd_words       (f2u_rd_words),
        .rd_abort       (1'b0),
        .rd_valid       (f2u_rd_valid),
        .rd_data        (f2u_rd_data),
        .rd_last        (f2u_rd_last),
        .rd_ready       (f2u_rd_ready),
        .hq_wr_valid    (f2u_hq_wr_valid),
        .hq_wr_index    (f2u_hq_wr_index),
        .hq_wr_data     (f2u_hq_wr_data),
        .hq_wr_ready    (f2u_hq_wr_ready),
        .hq_rd_valid_in (f2u_hq_rd_request),
        .hq_rd_index    (f2u_hq_rd_index),
        .hq_rd_ready    (f2u_hq_rd_ready),
        .hq_rd_valid    (f2u_hq_rd_valid),
        .hq_rd_data     (f2u_hq_rd_data)
    );

    proxy_engine #(
        .EP_CONTEXTS (EP_CONTEXTS)
    ) u_proxy (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .cfg_role           (cfg_role),
        .cfg_prefetch_depth (cfg_prefetch_depth),
        .hdr_valid          (usb_hdr_valid),
        .hdr_data           (usb_hdr_data),
        .pl_end             (usb_pl_end),
        .pl_good            (usb_pl_good),
        .pl_valid           (usb_pl_valid),
        .pl_first           (usb_pl_first),
        .pl_data            (usb_pl_data),
        .store              (u2f_store),
        .u2f_wr_slot        (u2f_wr_slot),
        .u2f_free_slots     (u2f_free_slots),
        .payload_late       (u2f_wait_abort),
        .payload_late_slot  (u2f_wait_slot),
        .zero_length_end    (u2f_zero_end),
        .zero_length_good   (u2f_zero_good),
        .f2u_free_valid     (f2u_release_valid),
        .f2u_free_slot      (f2u_release_slot),
        .f2u_rd_start       (f2u_rd_start),
        .f2u_rd_slot        (f2u_rd_slot),
        .f2u_rd_valid       (f2u_rd_valid),
        .f2u_rd_ready       (f2u_rd_ready),
        .f2u_rd_data        (f2u_rd_data),
        .far_reset          (far_link_reset),
        .far_halted         (far_start_halted),
        .context_held       (context_held),
        .frx_valid          (frx_valid),
        .frx_hdr            (frx_hdr),
        .frx_has_data       (frx_has_data),
        .frx_slot           (frx_slot),
        .frx_length         (frx_length),
        .frx_ready          (frx_ready),
        .fwd_valid          (fwd_valid),
        .fwd_hdr            (fwd_hdr),
        .fwd_has_data       (fwd_has_data),
        .fwd_slot           (fwd_slot),
        .fwd_length         (fwd_length),
        .fwd_ready          (fwd_ready),
        .far_slot_credit    (far_slot_credit),
        .far_hdr_credit     (far_hdr_credit),
        .tx_valid           (usb_tx_valid),
        .tx_hdr             (usb_tx_hdr),
        .tx_has_data        (usb_tx_has_data),
        .tx_slot            (usb_tx_slot),
        .tx_length          (usb_tx_length),
        .tx_ready           (usb_tx_ready),
        .tx_done            (usb_tx_done),
        .hdr_space_ok       (proxy_hdr_space_ok),
        .cnt_nrdy_sent      (cnt_nrdy_sent),
        .cnt_erdy_sent      (cnt_erdy_sent),
        .cnt_context_misses (cnt_context_misses),
        .cnt_payload_aborts (cnt_payload_aborts)
    );

    fib_tx u_fib_tx (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .pcs_clk              (pcs_clk),
        .pcs_rst_n            (pcs_rst_n),
        .scan_mode            (scan_mode),
        .scan_en              (scan_en),
        .fib_tx_data          (fib_tx_data),
        .fib_tx_datak         (fib_tx_datak),
        .fwd_valid            (fwd_valid),
        .fwd_hdr              (fwd_hdr),
        .fwd_has_data         (fwd_has_data),
        .fwd_slot             (fwd_slot),
        .fwd_length           (fwd_length),
        .fwd_ready            (fwd_ready),
        .far_slot_credit      (far_slot_credit),
        .far_hdr_credit       (far_hdr_credit),
        .wr_slot              (u2f_wr_slot),
        .wr_level             (u2f_wr_level),
        .wr_open              (u2f_wr_open),
        .wr_end               (u2f_wr_end),
        .wr_good              (u2f_wr_good),
        .free_valid           (u2f_free_valid),
        .free_slot            (u2f_free_slot),
        .rd_start             (u2f_rd_start),
        .rd_slot              (u2f_rd_slot),
        .rd_words             (u2f_rd_words),
        .rd_abort             (u2f_rd_abort),
        .wait_abort           (u2f_wait_abort),
        .wait_slot            (u2f_wait_slot),
        .zero_length_end      (u2f_zero_end),
        .zero_length_good     (u2f_zero_good),
        .rd_valid             (u2f_rd_valid),
        .rd_data              (u2f_rd_data),
        .rd_last              (u2f_rd_last),
        .rd_ready             (u2f_rd_ready),
        .hq_wr_valid          (u2f_hq_wr_valid),
        .hq_wr_index          (u2f_hq_wr_index),
        .hq_wr_data           (u2f_hq_wr_data),
        .hq_wr_ready          (u2f_hq_wr_ready),
        .hq_rd_valid_in       (u2f_hq_rd_request),
        .hq_rd_index          (u2f_hq_rd_index),
        .hq_rd_ready          (u2f_hq_rd_ready),
        .hq_rd_valid          (u2f_hq_rd_valid),
        .hq_rd_data           (u2f_hq_rd_data),
        .hq_space_ok          (fib_hq_space_ok),
        .link_up              (fib_link_up_sync),
        .far_ack_valid        (far_ack_valid),
        .far_ack_seq          (far_ack_seq),
        .far_ack_nak          (far_ack_nak),
        .far_ack_start        (far_ack_start),
        .far_ack_epoch        (far_ack_epoch),
        .far_ack_free_slots   (far_ack_free_slots),
        .far_ack_free_headers (far_ack_free_headers),
        .far_link_start       (far_link_start),
        .far_link_reset       (far_link_reset),
        .tx_opened_once       (tx_opened_once),
        .tx_started_once      (tx_started_once),
        .ack_request          (ack_request),
        .ack_nak              (ack_nak),
        .ack_start            (ack_start),
        .ack_halted           (ack_halted),
        .ack_seq              (ack_seq),
        .ack_epoch            (ack_epoch),
        .ack_free_slots       (ack_free_slots),
        .ack_free_headers     (ack_free_headers),
        .ack_sent             (ack_sent),
        .cfg_replay_timeout   (cfg_replay_timeout),
        .cfg_link_enable      (cfg_fib_tx_enable),
        .session_open         (session_open),
        .tx_epoch             (tx_epoch),
        .cnt_frames_tx        (cnt_fib_frames_tx),
        .cnt_replays          (cnt_fib_replays)
    );

    fib_rx u_fib_rx (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .pcs_clk              (pcs_clk),
        .pcs_rst_n            (pcs_rst_n),
        .scan_mode            (scan_mode),
        .scan_en              (scan_en),
        .fib_rx_data          (fib_rx_data),
        .fib_rx_datak         (fib_rx_datak),
        .fib_rx_valid         (fib_rx_valid),
        .fib_link_up          (fib_link_up),
        .link_up              (fib_link_up_sync),
        .frx_valid            (frx_valid),
        .frx_hdr              (frx_hdr),
        .frx_has_data         (frx_has_data),
        .frx_slot             (frx_slot),
        .frx_length           (frx_length),
        .frx_ready            (frx_ready),
        .pl_valid             (f2u_pl_valid),
        .pl_data              (f2u_pl_data),
        .pl_first             (f2u_pl_first),
        .pl_end               (f2u_pl_end),
        .pl_good              (f2u_pl_good),
        .store                (f2u_store),
        .wr_slot              (f2u_wr_slot),
        .wr_open              (f2u_wr_open),
        .wr_end               (f2u_wr_end),
        .wr_good              (f2u_wr_good),
        .free_slots           (f2u_free_slots),
        .free_valid           (f2u_discard_valid),
        .free_slot            (f2u_discard_slot),
        .hq_wr_valid          (f2u_hq_wr_valid),
        .hq_wr_index          (f2u_hq_wr_index),
        .hq_wr_data           (f2u_hq_wr_data),
        .hq_wr_ready          (f2u_hq_wr_ready),
        .hq_rd_valid_in       (f2u_hq_rd_request),
        .hq_rd_index          (f2u_hq_rd_index),
        .hq_rd_ready          (f2u_hq_rd_ready),
        .hq_rd_valid          (f2u_hq_rd_valid),
        .hq_rd_data           (f2u_hq_rd_data),
        .far_ack_valid        (far_ack_valid),
        .far_ack_seq          (far_ack_seq),
        .far_ack_nak          (far_ack_nak),
        .far_ack_start        (far_ack_start),
        .far_ack_epoch        (far_ack_epoch),
        .far_ack_free_slots   (far_ack_free_slots),
        .far_ack_free_headers (far_ack_free_headers),
        .far_link_start       (far_link_start),
        .far_link_reset       (far_link_reset),
        .far_start_halted     (far_start_halted),
        .context_held         (context_held),
        .tx_opened_once       (tx_opened_once),
        .tx_started_once      (tx_started_once),
        .ack_request          (ack_request),
        .ack_nak              (ack_nak),
        .ack_start            (ack_start),
        .ack_halted           (ack_halted),
        .ack_seq              (ack_seq),
        .ack_epoch            (ack_epoch),
        .ack_free_slots       (ack_free_slots),
        .ack_free_headers     (ack_free_headers),
        .ack_sent             (ack_sent),
        .rx_epoch             (rx_epoch),
        .cnt_frames_rx        (cnt_fib_frames_rx),
        .cnt_errors           (cnt_fib_errors)
    );

    ahb_regs u_regs (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .scan_en             (scan_en),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .cfg_role            (cfg_role),
        .cfg_fib_tx_enable   (cfg_fib_tx_enable),
        .cfg_replay_timeout  (cfg_replay_timeout),
        .cfg_prefetch_depth  (cfg_prefetch_depth),
        .status_usb_u0       (usb_link_up),
        .status_fib_link_up  (fib_link_up_sync),
        .status_session_open (session_open),
        .status_tx_epoch     (tx_epoch),
        .status_rx_epoch     (rx_epoch),
        .cnt_usb_headers_rx  (cnt_usb_headers_rx),
        .cnt_usb_crc_errors  (cnt_usb_crc_errors),
        .cnt_usb_lbad_sent   (cnt_usb_lbad_sent),
        .cnt_usb_retries     (cnt_usb_retries),
        .cnt_fib_frames_tx   (cnt_fib_frames_tx),
        .cnt_fib_frames_rx   (cnt_fib_frames_rx),
        .cnt_fib_replays     (cnt_fib_replays),
        .cnt_fib_errors      (cnt_fib_errors),
        .cnt_nrdy_sent       (cnt_nrdy_sent),
        .cnt_erdy_sent       (cnt_erdy_sent),
        .cnt_context_misses  (cnt_context_misses),
        .cnt_payload_aborts  (cnt_payload_aborts)
    );

    // Scan chains are stitched after placement, so the RTL only reserves the pins.
    assign scan_out = 8'b0;

endmodule
