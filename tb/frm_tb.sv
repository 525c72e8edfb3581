// Framer top-level testbench
module frm_tb;
  import frm_tb_pkg::*;

  // Class count of the design
  localparam int NUM_CLASSES = 4;
  localparam int REGION_BEATS = 2048 / NUM_CLASSES;

  localparam int MAX_ERRORS = 20;
  localparam int POOL_BYTES = 1 << 22;
  localparam int RX_BYTES = 16384;
  localparam int COUNTER_SLACK = 40;

  // Ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] s_axis_tdata = 64'h0;
  logic [7:0] s_axis_tkeep = 8'h00;
  logic [2:0] s_axis_tuser = 3'h0;
  logic s_axis_tready;
  logic s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = 12'h000;
  logic s_axil_awready;
  logic s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0] s_axil_wstrb = 4'h0;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_bready = 1'b0;
  logic s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = 12'h000;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rready = 1'b0;
  logic tdm_valid = 1'b0;
  logic [31:0] tdm_data = 32'h0;
  logic [4:0] tdm_channel = 5'h00;
  logic [2:0] tdm_word = 3'h0;
  logic tdm_ready;
  logic rad_valid;
  logic rad_sof;
  logic [31:0] rad_data;
  logic [3:0] rad_profile;
  logic rad_ready = 1'b0;
  logic acm_req = 1'b0;
  logic [3:0] acm_req_profile = 4'h0;
  logic acm_ack;
  logic [15:0] acm_ack_frame;

  mistley_frm dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awready(s_axil_awready),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wready(s_axil_wready),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bready(s_axil_bready),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arready(s_axil_arready),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rready(s_axil_rready),
    .tdm_valid(tdm_valid),
    .tdm_data(tdm_data),
    .tdm_channel(tdm_channel),
    .tdm_word(tdm_word),
    .tdm_ready(tdm_ready),
    .rad_valid(rad_valid),
    .rad_sof(rad_sof),
    .rad_data(rad_data),
    .rad_profile(rad_profile),
    .rad_ready(rad_ready),
    .acm_req(acm_req),
    .acm_req_profile(acm_req_profile),
    .acm_ack(acm_ack),
    .acm_ack_frame(acm_ack_frame)
  );

  // Options, errors and random numbers

  string test_name = "workload";
  bit trace = 1'b0;
  real period_ns = 13.2;
  int unsigned watchdog_cycles = 60000;
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;
  int errors = 0;
  int unsigned cycle = 0;

  function automatic void read_options();
    string text;
    int unsigned seed;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($test$plusargs("trace")) trace = 1'b1;
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (limit == 0) return 0;
    return int'(rng_state[62:31] % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  // Clocks

  // Clear the bench arrays, which a gate-level run would otherwise start with random contents
  function automatic void clear_bench();
    for (int ch = 0; ch < 32; ch++) begin
      tdm_container[ch] = 0;
      tdm_silent[ch] = 0;
      tdm_silencing[ch] = 1'b0;
      tdm_drop_mask[ch] = 8'h00;
      tdm_repeat_mask[ch] = 8'h00;
      tdm_extra[ch] = 0;
      tdm_active_drop[ch] = 8'h00;
      tdm_active_repeat[ch] = 8'h00;
      model_expect[ch] = 0;
      model_complete[ch] = 1'b0;
      frame_fill[ch] = 1'b1;
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_words[c] = 0;
      receive_active[c] = 1'b0;
      receive_length[c] = 0;
      receive_sop_cycle[c] = 0;
      sequence_expected[c] = 0;
      delivered_packets[c] = 0;
      delivered_bytes[c] = 0;
      dropped_packets[c] = 0;
      fragments_seen[c] = 0;
    end
    for (int i = 0; i < 3; i++) model_tdm_count[i] = 0;
    for (int p = 0; p < 16; p++) begin
      shadow_frame_words[p] = FRAME_WORDS_RESET;
      old_frame_words[p] = FRAME_WORDS_RESET;
      frame_words_settle[p] = 0;
    end
  endfunction

  // Raise axil_clk in the same step as every other clk rise, so that both domains sample before either updates
  initial begin
    clear_bench();
    read_options();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Bench state

  event tick;
  realtime tick_time = -1.0;
  int unsigned axil_cycle = 0;
  bit axil_edge = 1'b0;

  // Reset state
  bit want_rst_n = 1'b0;
  bit want_axil_rst_n = 1'b0;
  bit core_up = 1'b1;
  int unsigned core_fall = 0;
  int unsigned core_rise = 0;
  bit axil_up = 1'b1;
  int unsigned axil_fall = 0;
  int unsigned axil_rise = 0;
  int unsigned core_resets = 0;

  // First transfers after reset
  int unsigned first_packet_beat = 0;
  int unsigned first_tdm_word = 0;
  int unsigned first_header = 0;

  // Register shadows
  bit [31:0] shadow_control = 32'h1;
  bit [31:0] shadow_class_map = CLASS_MAP_RESET;
  int shadow_frame_words [16];
  int old_frame_words [16];
  int unsigned frame_words_settle [16];
  int unsigned register_writes = 0;

  // Radio ready pattern
  int radio_mode = RADIO_LOW;
  int radio_percent = 50;
  int radio_numerator = 1;
  int radio_denominator = 1;
  int radio_accumulator = 0;
  int radio_low_min = 100;
  int radio_low_max = 1000;
  int radio_high_min = 5;
  int radio_high_max = 200;
  int radio_left = 0;
  bit radio_phase = 1'b0;
  bit [15:0] radio_pattern = 16'hAAAA;
  int radio_pattern_length = 16;
  int radio_pattern_index = 0;

  // Capacity requests
  bit [3:0] acm_queue [$];
  ack_t ack_expected [$];
  bit [3:0] acked_profile = 4'h0;
  int unsigned acm_acks = 0;

  // Packet source
  packet_t send_queue [$];
  packet_t send_packet;
  bit send_active = 1'b0;
  bit send_present = 1'b0;
  int send_beat = 0;
  int unsigned send_wait = 0;
  int unsigned send_stall = 0;
  int send_class = 0;
  bit send_enabled = 1'b1;
  int send_gap_percent = 0;
  bit discard_pending = 1'b0;
  bit [7:0] pool [POOL_BYTES];
  int unsigned pool_next = 0;
  int unsigned packet_id_next = 1;
  int unsigned first_wait_of [int unsigned];
  int unsigned last_beat_cycle_of [int unsigned];
  int unsigned sop_cycle_of [int unsigned];
  int unsigned delivered_cycle_of [int unsigned];
  int unsigned max_inner_stall = 0;

  // Byte count of one watched class, as the pins see it
  int watch_class = -1;
  longint unsigned watch_bytes = 0;
  int unsigned watch_cycle [$];
  longint unsigned watch_value [$];

  // Packet generator
  bit generator_on = 1'b0;
  bit [7:0] generator_tusers = 8'h0F;
  bit generator_alternate = 1'b0;
  int generator_next_tuser = 0;
  int generator_min = 64;
  int generator_max = 1518;
  int generator_small_percent = 5;
  bit [1:0] generator_policy = MAY_DROP;
  int unsigned generator_period = 0;
  int unsigned generator_last = 0;

  // TDM source
  tdm_word_t tdm_queue [$];
  tdm_word_t tdm_current;
  bit tdm_present = 1'b0;
  bit tdm_pace_on = 1'b0;
  int tdm_numerator = 256;
  int tdm_denominator = 600;
  int tdm_accumulator = 0;
  int tdm_next_channel = 0;
  int tdm_next_word = 0;
  int unsigned tdm_container [32];
  int tdm_silent [32];
  bit tdm_silencing [32];
  bit [7:0] tdm_drop_mask [32];
  bit [7:0] tdm_repeat_mask [32];
  int tdm_extra [32];
  bit [7:0] tdm_active_drop [32];
  bit [7:0] tdm_active_repeat [32];
  int unsigned tdm_stall_run = 0;
  int unsigned tdm_stall_max = 0;

  // TDM model
  int model_expect [32];
  bit model_complete [32];
  bit [31:0] model_work [32][8];
  bit [31:0] model_newest [32][8];
  bit [31:0] frame_tdm [32][8];
  bit frame_fill [32];
  bit header_latched = 1'b0;
  int unsigned model_tdm_count [3];
  // Arrays of queues stay a power of two long, since Verilator 5.046 mixes up the queues of other sizes
  int unsigned tdm_history_cycle [4][$];
  int unsigned tdm_history_value [4][$];

  // Egress monitor
  packet_t expected [8][$];
  bit egress_started = 1'b0;
  bit first_valid_seen = 1'b0;
  int unsigned frame_number_next = 0;
  int unsigned frames_seen = 0;
  int frame_index = 0;
  int frame_length = 0;
  int frame_length_alternative = 0;
  bit [3:0] frame_profile = 4'h0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit previous_sof = 1'b0;
  bit [31:0] previous_data = 32'h0;
  int fragment_left = 0;
  int fragment_class = 0;
  int fragment_beats = 0;
  int fragment_word = 0;
  bit fragment_eop = 1'b0;
  int fragment_last_bytes = 0;
  bit [31:0] fragment_low = 32'h0;
  bit receive_active [NUM_CLASSES];
  int receive_length [NUM_CLASSES];
  int unsigned receive_sop_cycle [NUM_CLASSES];
  bit [7:0] receive_bytes [NUM_CLASSES][RX_BYTES];
  int unsigned sequence_expected [NUM_CLASSES];
  int unsigned idle_run = 0;
  int unsigned egress_words = 0;
  int unsigned profile_misses = 0;

  // Scoreboard totals
  int unsigned delivered_packets [NUM_CLASSES];
  longint unsigned delivered_bytes [NUM_CLASSES];
  int unsigned dropped_packets [NUM_CLASSES];
  int unsigned fragments_seen [NUM_CLASSES];

  // Measurements
  bit measuring = 1'b0;
  int unsigned measured_cycles = 0;
  int unsigned measured_words = 0;
  int unsigned class_words [NUM_CLASSES];
  string idle_places [$];
  bit recording = 1'b0;
  int order_classes [$];
  int order_costs [$];
  int last_fragment_class = 0;

  // Profiles of the headers and the acknowledges, for STATUS reads
  bit [3:0] header_profile_of [int unsigned];
  int unsigned ack_frame_list [$];
  bit [3:0] ack_profile_list [$];

  // Last handshake edges
  int unsigned last_aw_edge = 0;
  int unsigned last_w_edge = 0;
  int unsigned last_ar_edge = 0;

  // Common functions

  function automatic int class_of(bit [2:0] tuser);
    int mapped;
    mapped = int'(shadow_class_map[3 * tuser +: 3]);
    return (mapped < NUM_CLASSES) ? mapped : NUM_CLASSES - 1;
  endfunction

  function automatic packet_t make_packet(bit [2:0] tuser, int unsigned length, bit [1:0] policy);
    packet_t packet;
    if (pool_next + length > POOL_BYTES) pool_next = 0;
    packet.id = packet_id_next;
    packet_id_next++;
    packet.offset = pool_next;
    packet.length = length;
    packet.tuser = tuser;
    packet.policy = policy;
    for (int i = 0; i < int'(length); i++) begin
      pool[pool_next + i] = (i < 4) ? 8'(packet.id >> (8 * i)) : 8'(random_below(256));
    end
    pool_next += length;
    return packet;
  endfunction

  function automatic int unsigned queue_packet(bit [2:0] tuser, int unsigned length, bit [1:0] policy);
    packet_t packet;
    packet = make_packet(tuser, length, policy);
    send_queue.push_back(packet);
    return packet.id;
  endfunction

  function automatic bit [31:0] tdm_data_of(int channel, int unsigned container, int word);
    return {3'(word), 5'(channel), 24'(container)};
  endfunction

  function automatic void tdm_push(int channel, int word, bit [31:0] data);
    tdm_word_t item;
    item.channel = 5'(channel);
    item.word = 3'(word);
    item.data = data;
    tdm_queue.push_back(item);
  endfunction

  function automatic void tdm_push_container(int channel);
    for (int w = 0; w < 8; w++) tdm_push(channel, w, tdm_data_of(channel, tdm_container[channel], w));
    tdm_container[channel]++;
  endfunction

  function automatic void tdm_count(int index);
    model_tdm_count[index]++;
    tdm_history_cycle[index].push_back(cycle);
    tdm_history_value[index].push_back(model_tdm_count[index]);
  endfunction

  function automatic int unsigned tdm_count_at(int index, int unsigned when);
    for (int i = tdm_history_cycle[index].size() - 1; i >= 0; i--) begin
      if (tdm_history_cycle[index][i] <= when) return tdm_history_value[index][i];
    end
    return 0;
  endfunction

  function automatic longint unsigned watch_at(int unsigned when);
    for (int i = watch_cycle.size() - 1; i >= 0; i--) begin
      if (watch_cycle[i] <= when) return watch_value[i];
    end
    return 0;
  endfunction

  // The first clk rise is also the first axil_clk rise
  function automatic int unsigned cycle_of_axil_edge(int unsigned edge_number);
    return 2 * edge_number - 1;
  endfunction

  function automatic int words_left();
    return frame_length - frame_index;
  endfunction

  // Core reset of the models

  function automatic void clear_models();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      expected[c].delete();
      receive_active[c] = 1'b0;
      receive_length[c] = 0;
      sequence_expected[c] = 0;
      delivered_packets[c] = 0;
      delivered_bytes[c] = 0;
      dropped_packets[c] = 0;
      fragments_seen[c] = 0;
    end
    last_fragment_class = 0;
    for (int ch = 0; ch < 32; ch++) begin
      model_expect[ch] = 0;
      model_complete[ch] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      model_tdm_count[i] = 0;
      tdm_history_cycle[i].delete();
      tdm_history_value[i].delete();
      tdm_history_cycle[i].push_back(cycle);
      tdm_history_value[i].push_back(0);
    end
    for (int p = 0; p < 16; p++) begin
      shadow_frame_words[p] = FRAME_WORDS_RESET;
      old_frame_words[p] = FRAME_WORDS_RESET;
      frame_words_settle[p] = 0;
    end
    shadow_control = 32'h1;
    shadow_class_map = CLASS_MAP_RESET;
    header_latched = 1'b0;
    egress_started = 1'b0;
    first_valid_seen = 1'b0;
    frame_number_next = 0;
    frames_seen = 0;
    frame_index = 0;
    frame_length = 0;
    previous_valid = 1'b0;
    fragment_left = 0;
    idle_run = 0;
    acked_profile = 4'h0;
    ack_expected.delete();
    discard_pending = 1'b1;
    first_packet_beat = 0;
    first_tdm_word = 0;
    first_header = 0;
  endfunction

  // Drivers

  function automatic void drive_resets();
    rst_n = want_rst_n;
    axil_rst_n = want_axil_rst_n;
    if (!rst_n && core_up) begin
      core_up = 1'b0;
      core_fall = cycle;
      core_resets++;
      clear_models();
      if (trace) $display("RST core");
    end else if (rst_n && !core_up) begin
      core_up = 1'b1;
      core_rise = cycle;
    end
    if (axil_edge) begin
      if (!axil_rst_n && axil_up) begin
        axil_up = 1'b0;
        axil_fall = axil_cycle;
        if (trace) $display("RST axil");
      end else if (axil_rst_n && !axil_up) begin
        axil_up = 1'b1;
        axil_rise = axil_cycle;
      end
    end
  endfunction

  function automatic void drive_radio();
    case (radio_mode)
      RADIO_HIGH: rad_ready = 1'b1;
      RADIO_LOW: rad_ready = 1'b0;
      RADIO_RANDOM: rad_ready = random_below(100) < 32'(radio_percent);
      RADIO_PACED: begin
        radio_accumulator += radio_numerator;
        if (radio_accumulator >= radio_denominator) begin
          radio_accumulator -= radio_denominator;
          rad_ready = 1'b1;
        end else begin
          rad_ready = 1'b0;
        end
      end
      RADIO_PATTERN: begin
        rad_ready = radio_pattern[radio_pattern_index];
        radio_pattern_index = (radio_pattern_index + 1) % radio_pattern_length;
      end
      default: begin
        if (radio_left <= 0) begin
          radio_phase = !radio_phase;
          radio_left = radio_phase ? random_range(radio_high_min, radio_high_max) : random_range(radio_low_min, radio_low_max);
        end
        radio_left--;
        rad_ready = radio_phase;
      end
    endcase
  endfunction

  function automatic void drive_acm();
    ack_t item;
    acm_req = 1'b0;
    if (core_up && cycle > core_rise + 2 && acm_queue.size() > 0) begin
      acm_req = 1'b1;
      acm_req_profile = acm_queue.pop_front();
      item.due = cycle + 3;
      item.profile = acm_req_profile;
      ack_expected.push_back(item);
    end
  endfunction

  function automatic void generate_packet();
    int tuser;
    int length;
    if (generator_alternate) begin
      do begin
        tuser = generator_next_tuser;
        generator_next_tuser = (generator_next_tuser + 1) % 8;
      end while (!generator_tusers[tuser]);
    end else begin
      do tuser = int'(random_below(8)); while (!generator_tusers[tuser]);
    end
    if (random_below(100) < 32'(generator_small_percent)) length = random_range(1, 63);
    else length = random_range(generator_min, generator_max);
    void'(queue_packet(3'(tuser), length, generator_policy));
    generator_last = cycle;
  endfunction

  function automatic void drive_packets();
    int beats;
    int kept;
    int index;
    if (generator_on && send_queue.size() < 2 && (generator_period == 0 || cycle - generator_last >= generator_period)) begin
      generate_packet();
    end
    if (!send_present) begin
      if (!send_active && send_queue.size() > 0) begin
        send_packet = send_queue.pop_front();
        send_active = 1'b1;
        send_beat = 0;
        send_wait = 0;
      end
      if (send_active && (send_gap_percent == 0 || random_below(100) >= 32'(send_gap_percent))) begin
        send_present = 1'b1;
        beats = (int'(send_packet.length) + 7) / 8;
        for (int i = 0; i < 8; i++) begin
          index = 8 * send_beat + i;
          s_axis_tdata[8 * i +: 8] = (index < int'(send_packet.length)) ? pool[send_packet.offset + index] : 8'(random_below(256));
        end
        kept = int'(send_packet.length) - 8 * send_beat;
        s_axis_tkeep = (send_beat == beats - 1) ? 8'(8'hFF >> (8 - kept)) : 8'hFF;
        s_axis_tlast = (send_beat == beats - 1);
        s_axis_tuser = send_packet.tuser;
      end
    end
    if (!send_present) begin
      s_axis_tdata = 64'h0;
      s_axis_tkeep = 8'h00;
      s_axis_tlast = 1'b0;
    end
    s_axis_tvalid = send_present;
  endfunction

  function automatic void tdm_pace_word(int channel, int word);
    if (word == 0) begin
      tdm_silencing[channel] = (tdm_silent[channel] > 0);
      if (tdm_silencing[channel]) tdm_silent[channel]--;
      tdm_active_drop[channel] = tdm_drop_mask[channel];
      tdm_active_repeat[channel] = tdm_repeat_mask[channel];
      tdm_drop_mask[channel] = 8'h00;
      tdm_repeat_mask[channel] = 8'h00;
    end
    if (!tdm_silencing[channel]) begin
      if (!tdm_active_drop[channel][word]) begin
        tdm_push(channel, word, tdm_data_of(channel, tdm_container[channel], word));
      end
      if (tdm_active_repeat[channel][word]) begin
        tdm_push(channel, word, tdm_data_of(channel, tdm_container[channel], word) ^ 32'h0080_0000);
      end
    end
    if (word == 7) begin
      tdm_container[channel]++;
      if (!tdm_silencing[channel]) begin
        while (tdm_extra[channel] > 0) begin
          tdm_push_container(channel);
          tdm_extra[channel]--;
        end
      end
    end
  endfunction

  function automatic void drive_tdm();
    if (tdm_pace_on) begin
      tdm_accumulator += tdm_numerator;
      while (tdm_accumulator >= tdm_denominator) begin
        tdm_accumulator -= tdm_denominator;
        tdm_pace_word(tdm_next_channel, tdm_next_word);
        tdm_next_channel++;
        if (tdm_next_channel == 32) begin
          tdm_next_channel = 0;
          tdm_next_word = (tdm_next_word + 1) % 8;
        end
      end
    end
    if (!tdm_present && tdm_queue.size() > 0) begin
      tdm_current = tdm_queue.pop_front();
      tdm_present = 1'b1;
    end
    tdm_valid = tdm_present;
    tdm_channel = tdm_present ? tdm_current.channel : 5'h00;
    tdm_word = tdm_present ? tdm_current.word : 3'h0;
    tdm_data = tdm_present ? tdm_current.data : 32'h0;
  endfunction

  // TDM model

  function automatic void latch_tdm();
    for (int ch = 0; ch < 32; ch++) begin
      frame_fill[ch] = !model_complete[ch];
      if (model_complete[ch]) begin
        for (int w = 0; w < 8; w++) frame_tdm[ch][w] = model_newest[ch][w];
      end else begin
        tdm_count(0);
      end
      model_complete[ch] = 1'b0;
    end
    header_latched = 1'b1;
  endfunction

  function automatic void accept_tdm(int channel, int word, bit [31:0] data);
    if (word == model_expect[channel]) begin
      model_work[channel][word] = data;
      if (word == 7) begin
        if (model_complete[channel]) tdm_count(1);
        for (int w = 0; w < 8; w++) model_newest[channel][w] = model_work[channel][w];
        model_complete[channel] = 1'b1;
        model_expect[channel] = 0;
      end else begin
        model_expect[channel] = word + 1;
      end
    end else begin
      tdm_count(2);
      if (word == 0) begin
        model_work[channel][0] = data;
        model_expect[channel] = 1;
      end else begin
        model_expect[channel] = 0;
      end
    end
  endfunction

  // Packet scoreboard

  function automatic bit packet_matches(packet_t packet, int class_index);
    if (int'(packet.length) != receive_length[class_index]) return 1'b0;
    for (int i = 0; i < receive_length[class_index]; i++) begin
      if (pool[packet.offset + i] != receive_bytes[class_index][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void complete_packet(int class_index, bit [31:0] fcs);
    bit [31:0] crc;
    int found;
    packet_t packet;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < receive_length[class_index]; i++) crc = crc32_byte(crc, receive_bytes[class_index][i]);
    if (fcs != ~crc) fail($sformatf("class %0d packet of %0d bytes has FCS %08h, expected %08h", class_index, receive_length[class_index], fcs, ~crc));
    found = -1;
    for (int i = 0; i < expected[class_index].size(); i++) begin
      if (packet_matches(expected[class_index][i], class_index)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("class %0d delivered %0d bytes starting %02h%02h%02h%02h that match no packet sent in it (%0d waiting)",
                     class_index, receive_length[class_index], receive_bytes[class_index][0], receive_bytes[class_index][1],
                     receive_bytes[class_index][2], receive_bytes[class_index][3], expected[class_index].size()));
      return;
    end
    for (int i = 0; i < found; i++) begin
      packet = expected[class_index].pop_front();
      if (packet.policy == MUST_DELIVER) fail($sformatf("packet %0d of class %0d (%0d bytes) was lost", packet.id, class_index, packet.length));
      dropped_packets[class_index]++;
    end
    packet = expected[class_index].pop_front();
    if (packet.policy == MUST_DROP) fail($sformatf("packet %0d of class %0d was delivered but must be dropped", packet.id, class_index));
    delivered_packets[class_index]++;
    delivered_bytes[class_index] += packet.length;
    delivered_cycle_of[packet.id] = cycle;
    sop_cycle_of[packet.id] = receive_sop_cycle[class_index];
  endfunction

  function automatic void append_byte(int class_index, bit [7:0] value);
    if (receive_length[class_index] >= RX_BYTES) begin
      fail($sformatf("class %0d packet longer than %0d bytes", class_index, RX_BYTES));
      receive_length[class_index] = 0;
    end
    receive_bytes[class_index][receive_length[class_index]] = value;
    receive_length[class_index]++;
  endfunction

  function automatic void fragment_header(bit [31:0] data);
    bit sop;
    bit eop;
    int class_index;
    int unsigned sequence_number;
    int beats;
    int last_bytes;
    sop = data[29];
    eop = data[28];
    class_index = int'(data[27:25]);
    sequence_number = data[24:13];
    beats = int'(data[12:7]);
    last_bytes = int'(data[6:4]);
    if (data[31:30] != 2'b10 || data[3:0] != 4'h0) begin
      fail($sformatf("word %08h at frame word %0d is neither idle nor a fragment header", data, frame_index));
      return;
    end
    if (class_index >= NUM_CLASSES) begin
      fail($sformatf("fragment header %08h names class %0d", data, class_index));
      return;
    end
    if (sequence_number != sequence_expected[class_index]) begin
      fail($sformatf("class %0d fragment has sequence %0d, expected %0d", class_index, sequence_number, sequence_expected[class_index]));
    end
    sequence_expected[class_index] = (sequence_number + 1) % 4096;
    if (beats < 1 || beats > (eop ? 33 : 32) || (eop && beats < 2)) fail($sformatf("fragment header %08h has %0d beats", data, beats));
    if (!eop && last_bytes != 0) fail($sformatf("fragment header %08h without EOP has last bytes %0d", data, last_bytes));
    if (sop == receive_active[class_index]) fail($sformatf("class %0d fragment SOP %0d while a packet is %0s", class_index, sop, receive_active[class_index] ? "open" : "closed"));
    if (sop) begin
      receive_length[class_index] = 0;
      receive_sop_cycle[class_index] = cycle;
    end
    receive_active[class_index] = 1'b1;
    fragments_seen[class_index]++;
    last_fragment_class = class_index;
    if (recording) begin
      order_classes.push_back(class_index);
      order_costs.push_back(1 + 2 * beats);
    end
    fragment_class = class_index;
    fragment_beats = (beats < 1) ? 1 : beats;
    fragment_eop = eop;
    fragment_last_bytes = (last_bytes == 0) ? 8 : last_bytes;
    fragment_word = 0;
    fragment_left = 2 * fragment_beats;
  endfunction

  function automatic void fragment_body(bit [31:0] data);
    bit [63:0] beat;
    int index;
    if (fragment_word % 2 == 0) begin
      fragment_low = data;
    end else begin
      beat = {data, fragment_low};
      index = fragment_word / 2;
      if (fragment_eop && index == fragment_beats - 1) begin
        if (beat[63:32] != 32'h0) fail($sformatf("class %0d trailer beat high word %08h", fragment_class, beat[63:32]));
        complete_packet(fragment_class, beat[31:0]);
        receive_active[fragment_class] = 1'b0;
      end else if (fragment_eop && index == fragment_beats - 2) begin
        for (int i = 0; i < 8; i++) begin
          if (i < fragment_last_bytes) append_byte(fragment_class, beat[8 * i +: 8]);
          else if (beat[8 * i +: 8] != 8'h00) fail($sformatf("class %0d last beat byte %0d is %02h, not zero", fragment_class, i, beat[8 * i +: 8]));
        end
      end else begin
        for (int i = 0; i < 8; i++) append_byte(fragment_class, beat[8 * i +: 8]);
      end
    end
    fragment_word++;
    fragment_left--;
  endfunction

  // Egress monitor

  function automatic void egress_header(bit [31:0] data);
    int profile;
    if (!header_latched) latch_tdm();
    header_latched = 1'b0;
    if (data[31:24] != 8'hA5 || data[23:20] != 4'h0) fail($sformatf("frame header %08h lacks the sync byte", data));
    if (data[19:16] != rad_profile) fail($sformatf("frame header %08h names profile %0d while rad_profile is %0d", data, data[19:16], rad_profile));
    if (data[19:16] != acked_profile) fail($sformatf("frame %0d carries profile %0d, expected %0d", data[15:0], data[19:16], acked_profile));
    if (data[15:0] != 16'(frame_number_next)) fail($sformatf("frame header %08h has number %0d, expected %0d", data, data[15:0], 16'(frame_number_next)));
    if (egress_started && frame_index != frame_length && frame_index != frame_length_alternative) begin
      fail($sformatf("frame %0d of profile %0d has %0d words, expected %0d", 16'(frame_number_next - 1), frame_profile, frame_index, frame_length));
    end
    if (!egress_started) first_header = cycle;
    profile = int'(data[19:16]);
    frame_profile = data[19:16];
    header_profile_of[int'(data[15:0])] = data[19:16];
    frame_length = shadow_frame_words[profile];
    frame_length_alternative = (cycle <= frame_words_settle[profile]) ? old_frame_words[profile] : frame_length;
    frame_index = 1;
    frame_number_next = (frame_number_next + 1) % 65536;
    frames_seen++;
    egress_started = 1'b1;
  endfunction

  function automatic void egress_word(bit [31:0] data);
    int channel;
    int word;
    bit [31:0] wanted;
    bit idle;
    idle = 1'b0;
    if (!egress_started) begin
      fail($sformatf("word %08h leaves before the first frame header", data));
      return;
    end
    if (frame_index >= frame_length && frame_index >= frame_length_alternative) begin
      fail($sformatf("frame of profile %0d runs past %0d words without a header", frame_profile, frame_length));
      frame_length = 65536;
      frame_length_alternative = 65536;
    end
    if (frame_index <= 256) begin
      channel = (frame_index - 1) / 8;
      word = (frame_index - 1) % 8;
      wanted = frame_fill[channel] ? TDM_FILL : frame_tdm[channel][word];
      if (data != wanted) fail($sformatf("TDM slot of channel %0d word %0d is %08h, expected %08h", channel, word, data, wanted));
    end else if (fragment_left > 0) begin
      fragment_body(data);
      idle_run = 0;
      if (measuring) class_words[fragment_class]++;
    end else if (data == 32'h0) begin
      idle = 1'b1;
      idle_run++;
    end else begin
      fragment_header(data);
      idle_run = 0;
      if (measuring) class_words[fragment_class]++;
    end
    if (measuring && !idle) measured_words++;
    if (measuring && idle && idle_places.size() < 6) idle_places.push_back($sformatf("cycle %0d word %0d", cycle, frame_index));
    frame_index++;
  endfunction

  // Words other than a header show the profile of their frame
  function automatic void check_word_profile();
    if (rad_profile == frame_profile) return;
    profile_misses++;
    if (profile_misses == 1) begin
      fail($sformatf("rad_profile is %0d on word %0d of a frame of profile %0d",
                     rad_profile, frame_index, frame_profile));
    end
  endfunction

  function automatic void monitor_egress();
    bit transfer;
    transfer = rad_valid && rad_ready;

    // Check valid and hold rules
    if (cycle > core_rise + 2) begin
      if (rad_valid) first_valid_seen = 1'b1;
      if (!first_valid_seen && cycle > core_rise + 80) begin
        fail("no frame header within 80 cycles of the core reset");
        first_valid_seen = 1'b1;
      end
      if (first_valid_seen && rad_ready && !rad_valid) fail("rad_valid is low while rad_ready is high");
      if (previous_valid && !previous_ready) begin
        if (!rad_valid) fail("rad_valid fell before a transfer");
        else if (rad_sof != previous_sof) fail("rad_sof changed while waiting");
        else if (previous_sof && ((rad_data ^ previous_data) & ~32'h000F_0000) != 32'h0) fail($sformatf("waiting header changed from %08h to %08h", previous_data, rad_data));
        else if (!previous_sof && rad_data != previous_data) fail($sformatf("waiting word changed from %08h to %08h", previous_data, rad_data));
      end
    end
    previous_valid = rad_valid;
    previous_ready = rad_ready;
    previous_sof = rad_sof;
    previous_data = rad_data;

    // Latch TDM at a header
    if (rad_valid && rad_sof && !header_latched) latch_tdm();

    if (measuring) measured_cycles++;
    if (!transfer) return;
    egress_words++;
    if (trace) $display("RAD %0d %1h %08h", rad_sof, rad_profile, rad_data);
    if (rad_sof) begin
      egress_header(rad_data);
      if (measuring) measured_words++;
    end else begin
      check_word_profile();
      egress_word(rad_data);
    end
  endfunction

  function automatic void monitor_acm();
    ack_t item;
    if (acm_ack) begin
      if (ack_expected.size() == 0 || ack_expected[0].due != cycle) begin
        fail("acm_ack without a request three cycles before");
      end else begin
        item = ack_expected.pop_front();
        if (acm_ack_frame != 16'(frame_number_next)) fail($sformatf("acm_ack_frame is %0d, expected %0d", acm_ack_frame, 16'(frame_number_next)));
        acked_profile = item.profile;
        ack_frame_list.push_back(int'(acm_ack_frame));
        ack_profile_list.push_back(item.profile);
        acm_acks++;
        if (trace) $display("ACK %04h %1h", acm_ack_frame, item.profile);
      end
    end else if (ack_expected.size() > 0 && ack_expected[0].due == cycle) begin
      fail($sformatf("no acm_ack three cycles after the request for profile %0d", ack_expected[0].profile));
      void'(ack_expected.pop_front());
    end
  endfunction

  function automatic void monitor_tdm();
    bit transfer;
    transfer = tdm_valid && tdm_ready;
    if (tdm_present && !tdm_ready && !(rad_valid && rad_sof)) begin
      tdm_stall_run++;
      if (tdm_stall_run > tdm_stall_max) tdm_stall_max = tdm_stall_run;
    end else begin
      tdm_stall_run = 0;
    end
    if (!transfer) return;
    tdm_present = 1'b0;
    if (!core_up) return;
    if (first_tdm_word == 0) first_tdm_word = cycle;
    if (rad_valid && rad_sof) fail("TDM word accepted while a frame header waits at the pins");
    if (trace) $display("IN_TDM %0d %0d %08h", tdm_current.channel, tdm_current.word, tdm_current.data);
    accept_tdm(int'(tdm_current.channel), int'(tdm_current.word), tdm_current.data);
  endfunction

  function automatic void finish_packet();
    bit [1:0] policy;
    int class_index;
    if (!core_up) return;
    last_beat_cycle_of[send_packet.id] = cycle;
    if (trace) begin
      $write("IN_PKT %0d %0d ", send_packet.tuser, send_packet.length);
      for (int i = 0; i < int'(send_packet.length); i++) $write("%02h", pool[send_packet.offset + i]);
      $write("\n");
    end
    policy = send_packet.policy;
    class_index = send_class;
    if (discard_pending) begin
      policy = MUST_DROP;
      class_index = class_of(send_packet.tuser);
      discard_pending = 1'b0;
    end else if (!send_enabled) begin
      policy = MUST_DROP;
    end
    send_packet.policy = policy;
    expected[class_index].push_back(send_packet);
  endfunction

  function automatic void monitor_packets();
    if (!(s_axis_tvalid && s_axis_tready)) begin
      if (send_present && send_beat == 0) send_wait++;
      if (send_present && send_beat > 0) begin
        send_stall++;
        if (send_stall > max_inner_stall) max_inner_stall = send_stall;
      end
      return;
    end
    send_stall = 0;
    if (core_up && first_packet_beat == 0) first_packet_beat = cycle;
    if (core_up && watch_class >= 0 && class_of(send_packet.tuser) == watch_class) begin
      watch_bytes += longint'($countones(s_axis_tkeep));
      watch_cycle.push_back(cycle);
      watch_value.push_back(watch_bytes);
    end
    if (send_beat == 0) begin
      send_class = class_of(send_packet.tuser);
      send_enabled = shadow_control[0];
      first_wait_of[send_packet.id] = send_wait;
    end
    send_present = 1'b0;
    send_beat++;
    if (s_axis_tlast) begin
      send_active = 1'b0;
      finish_packet();
    end
  endfunction

  // Check outputs during reset
  function automatic void check_reset_outputs();
    bit core_quiet;
    bit axil_quiet;
    core_quiet = (!core_up && cycle >= core_fall + 3) || (core_up && cycle <= core_rise + 2);
    if (core_quiet) begin
      if (s_axis_tready) fail("s_axis_tready is high during a core reset");
      if (tdm_ready) fail("tdm_ready is high during a core reset");
      if (rad_valid) fail("rad_valid is high during a core reset");
      if (acm_ack) fail("acm_ack is high during a core reset");
    end
    if (axil_edge) begin
      axil_quiet = (!axil_up && axil_cycle >= axil_fall + 3) || (axil_up && axil_cycle <= axil_rise + 2);
      if (axil_quiet && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid || s_axil_bresp != 2'b00 || s_axil_rresp != 2'b00 || s_axil_rdata != 32'h0)) begin
        fail("an AXI4-Lite output is high during an AXI4-Lite reset");
      end
      if (((!core_up && cycle >= core_fall + 6) || (core_up && cycle <= core_rise + 2 && core_rise >= core_fall + 6)) && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI4-Lite accepts an address or data during a core reset");
      end
    end
  endfunction

  // Drive and sample every port at the falling clk edge, half a period from the edges that the design samples
  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      axil_edge = !axil_clk;
      if (axil_edge) axil_cycle++;
      drive_resets();
      drive_radio();
      drive_acm();
      drive_packets();
      drive_tdm();
      check_reset_outputs();
      if (core_up) begin
        monitor_acm();
        monitor_egress();
      end else begin
        previous_valid = 1'b0;
        ack_expected.delete();
      end
      monitor_tdm();
      monitor_packets();
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
      tick_time = $realtime;
      ->tick;
    end
  end

  // AXI4-Lite master

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Step to the next axil_clk rise
  task automatic axil_step();
    do @(tick); while (!axil_edge);
  endtask

  task automatic axil_align();
    if (tick_time != $realtime || !axil_edge) axil_step();
  endtask

  task automatic serve_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] response,
                             input int aw_delay, input int w_delay, input int b_delay);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int step;
    aw_done = 1'b0;
    w_done = 1'b0;
    step = 0;
    response = RESP_ABORTED;
    axil_align();
    forever begin
      if (!axil_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      if (!aw_done && step == aw_delay) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
      end
      if (!w_done && step == w_delay) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
      end
      s_axil_bready = (step >= b_delay);
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      b_fire = s_axil_bready && s_axil_bvalid;
      if (aw_fire) last_aw_edge = axil_cycle;
      if (w_fire) last_w_edge = axil_cycle;
      if (b_fire) begin
        response = s_axil_bresp;
        if (!(aw_done && w_done)) fail("write response before the address and data were accepted");
      end
      axil_step();
      if (aw_fire) begin
        s_axil_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axil_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (b_fire) begin
        s_axil_bready = 1'b0;
        return;
      end
      step++;
      if (step > 400) begin
        fail($sformatf("AXI4-Lite write to %03h got no response", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic serve_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, input int r_delay);
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    int step;
    ar_done = 1'b0;
    step = 0;
    data = 32'h0;
    response = RESP_ABORTED;
    axil_align();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    forever begin
      if (!axil_rst_n) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      s_axil_rready = (step >= r_delay);
      ar_fire = s_axil_arvalid && s_axil_arready;
      r_fire = s_axil_rready && s_axil_rvalid;
      if (ar_fire) last_ar_edge = axil_cycle;
      if (r_fire) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        if (!ar_done) fail("read data before the address was accepted");
      end
      axil_step();
      if (ar_fire) begin
        s_axil_arvalid = 1'b0;
        ar_done = 1'b1;
      end
      if (r_fire) begin
        s_axil_rready = 1'b0;
        return;
      end
      step++;
      if (step > 400) begin
        fail($sformatf("AXI4-Lite read of %03h got no response", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
    end
  endtask

  // Serve the write and read channels from one process each, so the handshake code exists once
  axil_request_t write_requests [$];
  axil_request_t read_requests [$];
  int unsigned write_tickets = 0;
  int unsigned writes_served = 0;
  int unsigned read_tickets = 0;
  int unsigned reads_served = 0;
  bit [1:0] write_responses [int unsigned];
  bit [1:0] read_responses [int unsigned];
  bit [31:0] read_results [int unsigned];

  initial begin
    axil_request_t request;
    bit [1:0] response;
    forever begin
      wait (write_tickets != writes_served);
      request = write_requests.pop_front();
      serve_write(request.address, request.data, request.strobe, response, request.first_delay, request.second_delay, request.third_delay);
      write_responses[writes_served] = response;
      writes_served++;
    end
  end

  initial begin
    axil_request_t request;
    bit [1:0] response;
    bit [31:0] data;
    forever begin
      wait (read_tickets != reads_served);
      request = read_requests.pop_front();
      serve_read(request.address, data, response, request.first_delay);
      read_results[reads_served] = data;
      read_responses[reads_served] = response;
      reads_served++;
    end
  end

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] response,
                            input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    axil_request_t request;
    int unsigned ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.first_delay = aw_delay;
    request.second_delay = w_delay;
    request.third_delay = b_delay;
    ticket = write_tickets;
    write_requests.push_back(request);
    write_tickets++;
    wait (writes_served > ticket);
    response = write_responses[ticket];
    write_responses.delete(ticket);
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, input int r_delay = 0);
    axil_request_t request;
    int unsigned ticket;
    request.address = address;
    request.data = 32'h0;
    request.strobe = 4'h0;
    request.first_delay = r_delay;
    request.second_delay = 0;
    request.third_delay = 0;
    ticket = read_tickets;
    read_requests.push_back(request);
    read_tickets++;
    wait (reads_served > ticket);
    data = read_results[ticket];
    response = read_responses[ticket];
    read_results.delete(ticket);
    read_responses.delete(ticket);
  endtask

  // Trace a register write
  function automatic void trace_register(bit [11:0] address, bit [31:0] data);
    int offset;
    if (!trace) return;
    offset = int'(address[5:0]);
    if (address == ADDR_CLASS_MAP) $display("CFG CLASS_MAP %08h", data & 32'h00FF_FFFF);
    if (address >= 12'h100 && address < 12'h500 && offset == 0) $display("CFG FRAME_WORDS %0d %0d", (address - 12'h100) >> 6, data[13:0]);
    if (address >= 12'h100 && address < 12'h500 && offset >= 4 && offset < 4 + 4 * NUM_CLASSES) begin
      $display("CFG WEIGHT %0d %0d %0d", (address - 12'h100) >> 6, (offset - 4) / 4, data[9:0]);
    end
  endfunction

  // Write with shadow update
  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    int profile;
    profile = int'((address - 12'h100) >> 6);
    if (address >= 12'h100 && address < 12'h500 && address[5:0] == 6'h00) begin
      old_frame_words[profile] = shadow_frame_words[profile];
      frame_words_settle[profile] = 32'hFFFF_FFFF;
      shadow_frame_words[profile] = stored_frame_words(data);
    end
    axil_write(address, data, 4'hF, response);
    register_writes++;
    if (response != RESP_OKAY) fail($sformatf("write of %08h to %03h got response %0d", data, address, response));
    if (address == ADDR_CONTROL) shadow_control = data & 32'h1;
    if (address == ADDR_CLASS_MAP) shadow_class_map = data & 32'h00FF_FFFF;
    if (address >= 12'h100 && address < 12'h500 && address[5:0] == 6'h00) frame_words_settle[profile] = cycle + 8;
    trace_register(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axil_read(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("read of %03h got response %0d", address, response));
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] wanted);
    bit [31:0] data;
    reg_read(address, data);
    if (data != wanted) fail($sformatf("register %03h reads %08h, expected %08h", address, data, wanted));
  endtask

  task automatic expect_slverr_read(bit [11:0] address);
    bit [31:0] data;
    bit [1:0] response;
    axil_read(address, data, response);
    if (response != RESP_SLVERR || data != 32'h0) fail($sformatf("read of %03h gave response %0d data %08h, expected SLVERR and 0", address, response, data));
  endtask

  task automatic expect_slverr_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [1:0] response;
    axil_write(address, data, strobe, response);
    if (response != RESP_SLVERR) fail($sformatf("write to %03h with strobe %1h gave response %0d, expected SLVERR", address, strobe, response));
  endtask

  task automatic read_counter(int class_index, int counter, output longint unsigned value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(counter_addr(class_index, counter), low);
    reg_read(counter_addr(class_index, counter) + 12'h4, high);
    if (high[31:16] != 16'h0) fail($sformatf("counter %0d of class %0d high word %08h has bits above 47", counter, class_index, high));
    value = {16'h0, high[15:0], low};
  endtask

  // Check the grant order
  function automatic void check_grant_order(int start_pointer, int weights [8]);
    int costs [8][$];
    int deficit [8];
    int predicted [$];
    int pointer;
    int granted;
    int left;
    for (int c = 0; c < 8; c++) deficit[c] = 0;
    foreach (order_classes[i]) costs[order_classes[i]].push_back(order_costs[i]);
    left = order_classes.size();
    pointer = start_pointer;
    while (left > 0) begin
      granted = -1;
      for (int k = 0; k < NUM_CLASSES; k++) begin
        if (granted < 0 && costs[(pointer + k) % NUM_CLASSES].size() > 0 && deficit[(pointer + k) % NUM_CLASSES] >= costs[(pointer + k) % NUM_CLASSES][0]) begin
          granted = (pointer + k) % NUM_CLASSES;
        end
      end
      if (granted >= 0) begin
        deficit[granted] -= costs[granted].pop_front();
        if (costs[granted].size() == 0) deficit[granted] = 0;
        pointer = granted;
        predicted.push_back(granted);
        left--;
      end else begin
        for (int c = 0; c < NUM_CLASSES; c++) if (costs[c].size() > 0) deficit[c] += weights[c];
      end
    end
    foreach (predicted[i]) begin
      if (predicted[i] != order_classes[i]) begin
        fail($sformatf("fragment %0d of the grant order came from class %0d, deficit round robin gives class %0d", i, order_classes[i], predicted[i]));
        return;
      end
    end
    note($sformatf("grant order of %0d fragments matches the deficit round robin", predicted.size()));
  endfunction

  // Test steps

  task automatic wait_ingress_idle(int unsigned limit);
    int unsigned start;
    start = cycle;
    while (send_queue.size() > 0 || send_active) begin
      @(tick);
      if (cycle - start > limit) begin
        fail("packet source did not finish");
        return;
      end
    end
  endtask

  // Queue one packet per class under the weight-0 profile 5, then switch to the given profile and check the grant order
  task automatic check_grant_phase(bit [7:0] classes, int sizes [8], int profile, int weights [8]);
    int pointer;
    int unsigned fragments_before;
    request_profile(5);
    wait_frames(2, 3000);
    pointer = last_fragment_class;
    fragments_before = 0;
    for (int c = 0; c < NUM_CLASSES; c++) fragments_before += fragments_seen[c];
    for (int c = 0; c < NUM_CLASSES; c++) if (classes[c]) void'(queue_packet(3'(c), sizes[c], MUST_DELIVER));
    wait_ingress_idle(3000);
    wait_cycles(200);
    for (int c = 0; c < NUM_CLASSES; c++) fragments_before -= fragments_seen[c];
    if (fragments_before != 0) fail("a class of weight 0 was served");
    order_classes.delete();
    order_costs.delete();
    recording = 1'b1;
    request_profile(profile);
    while (frame_profile != 4'(profile)) @(tick);
    wait_quiet(8000);
    recording = 1'b0;
    check_grant_order(pointer, weights);
  endtask

  // The block may take the first beat before it holds s_axis_tready low
  function automatic bit first_beat_held(int unsigned id);
    return send_active && send_present && send_beat <= 1 && send_packet.id == id;
  endfunction

  task automatic wait_first_beat_held(int unsigned id, int unsigned limit);
    int unsigned start;
    start = cycle;
    while (!(first_beat_held(id) && send_wait + send_stall > 20)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail("a packet of the only busy class was not held at its first beat");
        return;
      end
    end
  endtask

  // Wait for drained traffic
  task automatic wait_quiet(int unsigned limit);
    int unsigned start;
    start = cycle;
    idle_run = 0;
    while (send_queue.size() > 0 || send_active || idle_run < 160) begin
      @(tick);
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic wait_header_visible(int unsigned limit);
    int unsigned start;
    start = cycle;
    while (!(rad_valid && rad_sof)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail("no frame header reached the pins");
        return;
      end
    end
  endtask

  task automatic wait_frames(int count, int unsigned limit);
    int unsigned target;
    int unsigned start;
    target = frames_seen + count;
    start = cycle;
    while (frames_seen < target) begin
      @(tick);
      if (cycle - start > limit) begin
        fail("frames stopped");
        return;
      end
    end
  endtask

  task automatic wait_words_left(int count, int unsigned limit);
    int unsigned start;
    start = cycle;
    while (!(egress_started && words_left() == count)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("frame never reached %0d words before its end", count));
        return;
      end
    end
  endtask

  task automatic wait_frame_index(int index, int unsigned limit);
    int unsigned start;
    start = cycle;
    while (!(egress_started && frame_index == index)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("frame never reached word %0d", index));
        return;
      end
    end
  endtask

  // Compare class counters
  task automatic check_counters();
    longint unsigned value;
    packet_t packet;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      while (expected[c].size() > 0) begin
        packet = expected[c].pop_front();
        if (packet.policy == MUST_DELIVER) fail($sformatf("packet %0d of class %0d (%0d bytes) was never delivered", packet.id, c, packet.length));
        dropped_packets[c]++;
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      read_counter(c, COUNT_PACKETS, value);
      if (value != 64'(delivered_packets[c])) fail($sformatf("class %0d packet counter %0d, scoreboard %0d", c, value, delivered_packets[c]));
      read_counter(c, COUNT_BYTES, value);
      if (value != delivered_bytes[c]) fail($sformatf("class %0d byte counter %0d, scoreboard %0d", c, value, delivered_bytes[c]));
      read_counter(c, COUNT_DROPS, value);
      if (value != 64'(dropped_packets[c])) fail($sformatf("class %0d drop counter %0d, scoreboard %0d", c, value, dropped_packets[c]));
      read_counter(c, COUNT_FRAGMENTS, value);
      if (value != 64'(fragments_seen[c])) fail($sformatf("class %0d fragment counter %0d, scoreboard %0d", c, value, fragments_seen[c]));
      if (delivered_packets[c] + dropped_packets[c] > 0) begin
        note($sformatf("class %0d: %0d packets, %0d bytes, %0d drops, %0d fragments", c, delivered_packets[c], delivered_bytes[c], dropped_packets[c], fragments_seen[c]));
      end
    end
  endtask

  // Compare the TDM counters with the model, allowing for counts made a few cycles away from the pins
  task automatic check_tdm_counters();
    bit [31:0] value [3];
    int unsigned start [3];
    int unsigned finish [3];
    bit [11:0] address [3];
    string names [3];
    address[0] = ADDR_TDM_UNDERRUNS;
    address[1] = ADDR_TDM_SLIPS;
    address[2] = ADDR_TDM_ERRORS;
    names[0] = "TDM_UNDERRUNS";
    names[1] = "TDM_SLIPS";
    names[2] = "TDM_ERRORS";
    for (int i = 0; i < 3; i++) begin
      start[i] = cycle;
      reg_read(address[i], value[i]);
      finish[i] = cycle;
    end
    wait_cycles(COUNTER_SLACK + 2);
    for (int i = 0; i < 3; i++) begin
      if (value[i] < tdm_count_at(i, start[i] - COUNTER_SLACK) || value[i] > tdm_count_at(i, finish[i] + COUNTER_SLACK)) begin
        fail($sformatf("%0s reads %0d, model %0d to %0d", names[i], value[i], tdm_count_at(i, start[i] - COUNTER_SLACK), tdm_count_at(i, finish[i] + COUNTER_SLACK)));
      end else begin
        note($sformatf("%0s %0d", names[i], value[i]));
      end
    end
  endtask

  // Program the frame lengths while header 0 waits, since a frame takes its length when its header transfers
  task automatic start_up(int frame_words [16], bit spend_first = 1'b1);
    radio_mode = RADIO_LOW;
    want_rst_n = 1'b0;
    want_axil_rst_n = 1'b0;
    wait_cycles(12);
    want_rst_n = 1'b1;
    want_axil_rst_n = 1'b1;
    wait_cycles(8);
    for (int p = 0; p < 16; p++) begin
      if (frame_words[p] != 0) reg_write(frame_words_addr(p), frame_words[p]);
    end

    // Spend the packet that the core discards after a reset
    if (spend_first) begin
      void'(queue_packet(0, 64, MUST_DROP));
      wait_ingress_idle(200);
    end
    wait_cycles(10);
    note("reset and programmed");
  endtask

  task automatic tdm_pace(int numerator, int denominator);
    tdm_numerator = numerator;
    tdm_denominator = denominator;
    tdm_pace_on = 1'b1;
  endtask

  task automatic set_generator(bit [7:0] tusers, int minimum, int maximum, bit [1:0] policy, int unsigned period);
    generator_tusers = tusers;
    generator_min = minimum;
    generator_max = maximum;
    generator_policy = policy;
    generator_period = period;
    generator_on = 1'b1;
  endtask

  task automatic request_profile(int profile);
    acm_queue.push_back(4'(profile));
  endtask

  // Workload

  task automatic test_workload();
    int frame_words [16];
    int unsigned figure;
    realtime start_time;
    frame_words = '{default: 0};
    frame_words[0] = 1200;
    watchdog_cycles = 24000;
    start_up(frame_words);

    // Saturate every class
    tdm_pace(256, 1200);
    set_generator(8'hFF, 64, 1518, MAY_DROP, 0);
    radio_mode = RADIO_HIGH;
    wait_cycles(2600);

    // Measure the egress
    note("measuring");
    start_time = $realtime;
    measured_words = 0;
    measured_cycles = 0;
    measuring = 1'b1;
    wait_cycles(4800);
    measuring = 1'b0;
    figure = (measured_words * 1000) / measured_cycles;
    $display("FIGURE egress_words_per_kcycle %0d", figure);
    $display("FIGURE steady_start_ns %0d", longint'(start_time));
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    if (figure < 1000) begin
      fail($sformatf("egress carried %0d non-idle words in %0d cycles", measured_words, measured_cycles));
      foreach (idle_places[i]) note($sformatf("idle fill at %0s", idle_places[i]));
    end

    // Drain and compare
    generator_on = 1'b0;
    wait_quiet(8000);
    check_counters();
    check_tdm_counters();
  endtask

  // Back-pressure

  task automatic test_backpressure();
    int frame_words [16];
    frame_words = '{default: 0};
    frame_words[0] = 700;
    frame_words[1] = 500;
    frame_words[2] = 900;
    watchdog_cycles = 30000;
    start_up(frame_words);
    tdm_pace(256, 1400);
    set_generator(8'hFF, 64, 1518, MAY_DROP, 0);
    send_gap_percent = 20;

    // Random ready
    note("random rad_ready");
    radio_mode = RADIO_RANDOM;
    radio_percent = 50;
    wait_cycles(3000);

    // Long stalls with profile changes
    note("long stalls");
    radio_mode = RADIO_BURSTY;
    radio_low_min = 100;
    radio_low_max = 1500;
    radio_high_min = 5;
    radio_high_max = 200;
    for (int i = 0; i < 7; i++) begin
      wait_cycles(1000);
      request_profile(i % 3);
    end

    // Fixed ready rhythms
    note("rad_ready rhythms");
    radio_mode = RADIO_PATTERN;
    radio_pattern = 16'h5555;
    wait_cycles(400);
    radio_pattern = 16'h3333;
    wait_cycles(400);
    radio_pattern = 16'h1111;
    wait_cycles(400);
    radio_pattern = 16'hEEEE;
    wait_cycles(400);
    radio_pattern = 16'h0F0F;
    wait_cycles(400);
    radio_pattern = 16'h00FF;
    wait_cycles(400);

    // Paced ready
    note("paced rad_ready");
    radio_mode = RADIO_PACED;
    radio_numerator = 1;
    radio_denominator = 3;
    wait_cycles(2000);
    radio_mode = RADIO_RANDOM;
    radio_percent = 85;
    wait_cycles(1500);

    // Drain
    generator_on = 1'b0;
    send_gap_percent = 0;
    radio_mode = RADIO_HIGH;
    request_profile(0);
    wait_quiet(8000);
    check_counters();
    check_tdm_counters();
  endtask

  // Packets

  task automatic test_packets();
    int frame_words [16];
    int unsigned jumbo;
    int unsigned ids [$];
    int accepted;
    int predicted;
    int free_beats;
    int unsigned words [NUM_CLASSES];
    real ratio;
    int weights [8];
    int sizes [8];
    frame_words = '{default: 0};
    frame_words[0] = 1200;
    watchdog_cycles = 90000;
    start_up(frame_words);
    radio_mode = RADIO_HIGH;

    // Jumbo and back-to-back packets
    note("jumbo and back-to-back packets of class 0");
    jumbo = queue_packet(0, 9000, MUST_DELIVER);
    for (int i = 0; i < 4; i++) void'(queue_packet(0, 1500, MUST_DELIVER));
    wait_ingress_idle(8000);
    wait_quiet(6000);
    if (!sop_cycle_of.exists(jumbo)) fail($sformatf("jumbo packet not delivered (%0d waiting in class 0, %0d bytes received of the open packet)", expected[0].size(), receive_length[0]));
    else if (sop_cycle_of[jumbo] >= last_beat_cycle_of[jumbo]) fail("jumbo packet left only after its last beat arrived");
    note($sformatf("longest ingress stall inside a packet %0d cycles", max_inner_stall));
    if (max_inner_stall == 0) fail("jumbo packet never met a full class region");
    check_counters();

    // Hold with one busy class
    note("ingress held while the radio stalls");
    radio_mode = RADIO_LOW;
    for (int i = 0; i < 4; i++) void'(queue_packet(0, 1500, MUST_DELIVER));
    wait_cycles(700);
    if (!(send_active && send_present && (send_wait > 300 || send_stall > 300))) begin
      fail($sformatf("ingress of the only busy class did not wait for room (%0d packets left, beat %0d, first-beat wait %0d, stall %0d)",
                     send_queue.size(), send_beat, send_wait, send_stall));
    end
    note($sformatf("ingress waits at beat %0d of a packet", send_beat));
    radio_mode = RADIO_HIGH;
    wait_ingress_idle(6000);
    wait_quiet(6000);
    check_counters();

    // Hold each class at its first beat across a FRAME_WORDS write to the active profile
    // The first packet leaves 156 free beats in the region, short of the 192 that a second needs.
    // The lengths written have their low ten bits clear, so a write that leaked into a weight of
    // the active profile would make it 0 and drop the packet.
    note("first beat held across writes to the active profile");
    for (int c = 0; c < NUM_CLASSES; c++) begin
      radio_mode = RADIO_LOW;
      void'(queue_packet(3'(c), 8 * (REGION_BEATS - 156), MUST_DELIVER));
      ids.delete();
      ids.push_back(queue_packet(3'(c), 300, MUST_DELIVER));
      wait_first_beat_held(ids[0], 1500);
      reg_write(frame_words_addr(0), (c % 2 == 0) ? 1024 : 2048);
      wait_cycles(20);
      if (!first_beat_held(ids[0])) begin
        fail($sformatf("class %0d packet left its first beat while the class region was short of room and no other class waited", c));
      end
      radio_mode = RADIO_HIGH;
      wait_quiet(4000);
    end
    reg_write(frame_words_addr(0), 1200);
    check_counters();

    // Drop while others wait
    note("drop at the first beat while other classes wait");
    radio_mode = RADIO_LOW;
    void'(queue_packet(2, 1500, MUST_DELIVER));
    void'(queue_packet(1, 300, MUST_DELIVER));
    ids.delete();
    for (int i = 0; i < 4; i++) ids.push_back(queue_packet(0, 1500, MAY_DROP));
    wait_ingress_idle(3000);
    for (int i = 1; i < 4; i++) begin
      if (first_wait_of[ids[i]] > 8) fail($sformatf("class 0 packet %0d waited %0d cycles at its first beat", i, first_wait_of[ids[i]]));
    end
    radio_mode = RADIO_HIGH;
    wait_quiet(6000);
    accepted = 0;
    foreach (ids[i]) if (delivered_cycle_of.exists(ids[i])) accepted++;
    predicted = 0;
    free_beats = REGION_BEATS;
    while (free_beats >= 192) begin
      predicted++;
      free_beats -= 189;
    end
    note($sformatf("class 0 accepted %0d of 4 packets, region room for %0d", accepted, predicted));
    if (accepted < 1 || accepted > predicted) fail($sformatf("class 0 accepted %0d packets, expected 1 to %0d", accepted, predicted));
    check_counters();

    // Drop at weight 0
    note("drop at the first beat for weight 0");
    reg_write(weight_addr(0, 2), 0);
    ids.delete();
    for (int i = 0; i < 3; i++) ids.push_back(queue_packet(2, 1500, MAY_DROP));
    wait_ingress_idle(3000);
    foreach (ids[i]) if (first_wait_of[ids[i]] > 8) fail($sformatf("weight-0 packet %0d waited %0d cycles at its first beat", i, first_wait_of[ids[i]]));
    wait_cycles(400);
    foreach (ids[i]) if (delivered_cycle_of.exists(ids[i])) fail("a class of weight 0 was served");
    reg_write(weight_addr(0, 2), 128);
    wait_quiet(6000);
    accepted = 0;
    foreach (ids[i]) if (delivered_cycle_of.exists(ids[i])) accepted++;
    note($sformatf("weight-0 class accepted %0d of 3 packets, region room for %0d", accepted, predicted));
    if (accepted < 1 || accepted > predicted) fail($sformatf("weight-0 class accepted %0d packets, expected 1 to %0d", accepted, predicted));
    check_counters();

    // Drop with PKT_EN clear
    note("PKT_EN clear");
    reg_write(ADDR_CONTROL, 0);
    for (int i = 0; i < 3; i++) void'(queue_packet(3, 200 + i, MUST_DELIVER));
    wait_ingress_idle(2000);
    reg_write(ADDR_CONTROL, 1);
    void'(queue_packet(3, 203, MUST_DELIVER));
    wait_quiet(6000);
    check_counters();

    // Class map and odd lengths
    note("class map and odd lengths");
    reg_write(ADDR_CLASS_MAP, (CLASS_MAP_RESET & ~32'h001F_FE00) | (32'd1 << 15) | (32'd7 << 18) | (32'd0 << 9) | (32'd6 << 12));
    for (int length = 1; length <= 17; length++) void'(queue_packet(3'(5 + length % 3), length, MUST_DELIVER));
    void'(queue_packet(5, 255, MUST_DELIVER));
    void'(queue_packet(6, 256, MUST_DELIVER));
    void'(queue_packet(3, 257, MUST_DELIVER));
    void'(queue_packet(5, 264, MUST_DELIVER));
    void'(queue_packet(6, 512, MUST_DELIVER));
    void'(queue_packet(3, 513, MUST_DELIVER));
    wait_ingress_idle(6000);
    wait_quiet(6000);
    reg_write(ADDR_CLASS_MAP, CLASS_MAP_RESET);
    check_counters();

    // Weights 3:1 under overload
    note("weights 300:100 under overload");
    reg_write(weight_addr(0, 0), 300);
    reg_write(weight_addr(0, 1), 100);
    set_generator(8'h03, 256, 256, MAY_DROP, 0);
    generator_alternate = 1'b1;
    generator_small_percent = 0;
    wait_cycles(1500);
    for (int c = 0; c < NUM_CLASSES; c++) class_words[c] = 0;
    measuring = 1'b1;
    wait_cycles(8000);
    measuring = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) words[c] = class_words[c];
    ratio = real'(words[0]) / real'((words[1] == 0) ? 1 : words[1]);
    note($sformatf("fragment words class 0 %0d, class 1 %0d, ratio %0.2f", words[0], words[1], ratio));
    if (ratio < 2.6 || ratio > 3.5) fail($sformatf("egress share %0.2f does not follow weights 3:1", ratio));
    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters();

    // Sequence number wrap
    note("sequence numbers through 4096");
    for (int i = 0; i < 4200; i++) void'(queue_packet(1, 1 + i % 8, MUST_DELIVER));
    wait_ingress_idle(40000);
    wait_quiet(6000);
    if (sequence_expected[1] < 4200 - 4096) fail($sformatf("class 1 sequence number only reached %0d", sequence_expected[1]));
    check_counters();

    // Queue fragments under weight 0, then start all weights at one header, so the grant order starts from a known state
    note("grant order");
    reg_write(frame_words_addr(5), 1200);
    reg_write(frame_words_addr(6), 1200);
    reg_write(frame_words_addr(7), 1200);
    weights = '{128, 200, 67, 300, 90, 150, 256, 100};
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_write(weight_addr(5, c), 0);
      reg_write(weight_addr(6, c), weights[c]);
    end
    sizes = '{1500, 700, 256, 1200, 900, 100, 1518, 520};
    check_grant_phase(8'hFF, sizes, 6, weights);

    // Leave the pointer on the last class with every lower class waiting, so the grant wraps to the lowest
    weights = '{90, 100, 110, 120, 95, 105, 115, 125};
    for (int c = 0; c < NUM_CLASSES; c++) reg_write(weight_addr(7, c), weights[c]);
    void'(queue_packet(3'(NUM_CLASSES - 1), 80, MUST_DELIVER));
    wait_quiet(6000);
    if (last_fragment_class != NUM_CLASSES - 1) fail("the last fragment before the wrap test is not from the last class");
    sizes = '{default: 1500};
    check_grant_phase(8'(8'hFF >> (9 - NUM_CLASSES)), sizes, 7, weights);
    check_counters();
  endtask

  // TDM

  task automatic test_tdm();
    int frame_words [16];
    int unsigned slips;
    int unsigned underruns;
    int unsigned errors_before;
    frame_words = '{default: 0};
    frame_words[0] = 600;
    frame_words[1] = 300;
    watchdog_cycles = 30000;
    start_up(frame_words);
    radio_mode = RADIO_HIGH;
    tdm_pace(256, 600);
    set_generator(8'h0F, 64, 600, MAY_DROP, 400);
    wait_frames(3, 4000);

    // Underrun, slip and broken containers
    note("underrun, slip and broken containers");
    underruns = model_tdm_count[0];
    slips = model_tdm_count[1];
    errors_before = model_tdm_count[2];
    tdm_silent[3] = 1;
    tdm_extra[7] = 1;
    tdm_drop_mask[9] = 8'h08;
    tdm_repeat_mask[11] = 8'h04;
    tdm_drop_mask[13] = 8'h0F;
    wait_frames(4, 4000);
    if (model_tdm_count[0] == underruns) fail("the silent channel made no underrun");
    if (model_tdm_count[1] == slips) fail("the extra container made no slip");
    if (model_tdm_count[2] < errors_before + 4) fail("broken containers made too few errors");
    check_tdm_counters();

    // Long stalls
    note("long stalls mid-frame and at the header");
    wait_frame_index(400, 2000);
    radio_mode = RADIO_LOW;
    wait_cycles(1500);
    radio_mode = RADIO_HIGH;
    wait_words_left(0, 2000);
    radio_mode = RADIO_LOW;
    wait_header_visible(100);
    wait_cycles(1500);
    radio_mode = RADIO_HIGH;
    wait_frames(3, 4000);

    // Overwrite stall on slow profile
    note("overwrite stall on the slow profile");
    request_profile(1);
    radio_mode = RADIO_PACED;
    radio_numerator = 1;
    radio_denominator = 4;
    tdm_pace(256, 1200);
    tdm_silent[30] = 1000;
    wait_frames(2, 4000);
    wait_header_visible(2000);
    tdm_push_container(30);
    wait_frames(1, 2000);
    wait_header_visible(2000);
    slips = model_tdm_count[1];
    tdm_push_container(30);
    tdm_push_container(30);
    tdm_stall_max = 0;
    wait_frames(3, 6000);
    note($sformatf("longest TDM stall away from a header %0d cycles", tdm_stall_max));
    if (tdm_stall_max < 200) fail("a container for a latched buffer did not wait for its slot read");
    if (model_tdm_count[1] == slips) fail("the early container made no slip");

    // Drain
    tdm_silent[30] = 0;
    tdm_pace(256, 600);
    radio_mode = RADIO_HIGH;
    request_profile(0);
    wait_frames(3, 4000);
    check_tdm_counters();
    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters();
  endtask

  // Capacity change

  task automatic check_status();
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[3:0] != frame_profile || data[7:4] != acked_profile || data[31:16] != 16'(frame_number_next - 1) || data[15:8] != 8'h0) begin
      fail($sformatf("STATUS reads %08h, expected frame %0d, acknowledged profile %0d, active profile %0d", data, 16'(frame_number_next - 1), acked_profile, frame_profile));
    end
  endtask

  task automatic test_acm();
    int frame_words [16];
    int profiles [8];
    int profile;
    frame_words = '{default: 0};
    frame_words[0] = 600;
    frame_words[1] = 258;
    frame_words[2] = 900;
    frame_words[3] = 400;
    frame_words[4] = 700;
    frame_words[5] = 1000;
    frame_words[6] = 350;
    frame_words[7] = 301;
    frame_words[9] = 450;
    frame_words[12] = 800;
    frame_words[15] = 280;
    profiles = '{3, 9, 2, 0, 12, 6, 15, 1};
    watchdog_cycles = 40000;
    start_up(frame_words);

    // Request while header 0 waits
    request_profile(3);
    wait_cycles(10);
    radio_mode = RADIO_HIGH;
    tdm_pace(256, 600);
    set_generator(8'h0F, 64, 800, MAY_DROP, 300);
    wait_frames(2, 3000);

    // Requests around a header
    note("requests around the header");
    for (int offset = -7; offset <= 8; offset++) begin
      profile = profiles[(offset + 8) % 8];
      if (offset <= 3) begin
        wait_words_left(3 - offset, 3000);
      end else begin
        wait_frame_index(offset - 3, 3000);
      end
      request_profile(profile);
      wait_frames(1, 3000);
      wait_frame_index(20, 3000);
    end

    // Requests inside the frame
    note("requests inside the frame");
    wait_frame_index(2, 3000);
    request_profile(5);
    wait_frame_index(128, 3000);
    request_profile(2);
    wait_frames(1, 3000);
    wait_frame_index(256, 3000);
    request_profile(4);
    wait_frame_index(258, 3000);
    request_profile(0);
    wait_frames(2, 3000);

    // Back-to-back and same-profile requests
    note("back-to-back requests");
    wait_frame_index(100, 3000);
    request_profile(2);
    request_profile(15);
    request_profile(3);
    request_profile(12);
    request_profile(4);
    wait_frames(2, 3000);
    wait_frame_index(60, 3000);
    request_profile(9);
    request_profile(5);
    request_profile(12);
    wait_frames(2, 3000);
    note("request for the profile in use");
    wait_frame_index(50, 3000);
    request_profile(int'(frame_profile));
    wait_frames(1, 3000);
    wait_frame_index(50, 3000);
    request_profile(2);
    wait_cycles(40);
    request_profile(int'(frame_profile));
    wait_frames(2, 3000);
    wait_frame_index(50, 3000);
    request_profile(0);
    request_profile(int'(frame_profile));
    wait_frames(2, 3000);

    // Requests while the header waits
    note("requests while the header waits");
    wait_words_left(0, 3000);
    radio_mode = RADIO_LOW;
    wait_header_visible(100);
    wait_cycles(100);
    check_status();
    request_profile(5);
    wait_cycles(4);
    if (rad_profile != 4'd5 || rad_data[19:16] != 4'd5) fail($sformatf("waiting header shows profile %0d and rad_profile %0d after the acknowledge", rad_data[19:16], rad_profile));
    wait_cycles(200);
    request_profile(2);
    wait_cycles(150);
    request_profile(1);
    request_profile(6);
    wait_cycles(100);
    check_status();
    request_profile(6);
    wait_cycles(300);
    radio_mode = RADIO_HIGH;
    wait_frames(2, 3000);

    // Odd-length frames put consecutive headers at word positions of both parities
    note("requests while headers after odd-length frames wait");
    request_profile(7);
    wait_frames(2, 3000);
    for (int k = 0; k < 2; k++) begin
      wait_words_left(0, 3000);
      radio_mode = RADIO_LOW;
      wait_header_visible(100);
      wait_cycles(30);
      request_profile((k == 0) ? 2 : 12);
      wait_cycles(4);
      if (rad_profile != ((k == 0) ? 4'd2 : 4'd12) || rad_data[19:16] != rad_profile) begin
        fail($sformatf("waiting header %0d shows profile %0d and rad_profile %0d after the acknowledge", k, rad_data[19:16], rad_profile));
      end
      request_profile(7);
      wait_cycles(4);
      if (rad_profile != 4'd7 || rad_data[19:16] != 4'd7) fail($sformatf("waiting header %0d shows profile %0d and rad_profile %0d after the second acknowledge", k, rad_data[19:16], rad_profile));
      radio_mode = RADIO_HIGH;
      wait_frames(1, 3000);
    end
    wait_frames(1, 3000);

    // Requests as the stall ends
    note("requests as the stall ends");
    for (int offset = 0; offset < 6; offset++) begin
      wait_words_left(0, 3000);
      radio_mode = RADIO_LOW;
      wait_header_visible(100);
      wait_cycles(20);
      request_profile(profiles[offset]);
      wait_cycles(offset);
      radio_mode = RADIO_HIGH;
      wait_frames(1, 3000);
    end

    // FRAME_WORDS of the active profile
    note("FRAME_WORDS of the active profile");
    request_profile(4);
    wait_frames(2, 3000);
    wait_frame_index(300, 3000);
    reg_write(frame_words_addr(4), 520);
    wait_frames(3, 3000);

    // Drain
    request_profile(0);
    wait_frames(1, 3000);
    note($sformatf("%0d acknowledges", acm_acks));
    generator_on = 1'b0;
    wait_quiet(8000);
    check_counters();
    check_tdm_counters();
  endtask

  // AXI4-Lite

  task automatic test_axil();
    int frame_words [16];
    bit [31:0] data;
    bit [31:0] read_data;
    bit [1:0] response;
    bit [1:0] read_response;
    bit [11:0] bad [$];
    frame_words = '{default: 0};
    watchdog_cycles = 30000;
    start_up(frame_words, 1'b0);

    // Reset values
    note("reset values");
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_CONTROL, 32'h1);
    reg_check(ADDR_CLASS_MAP, CLASS_MAP_RESET);
    reg_check(ADDR_STATUS, 32'h0);
    reg_check(ADDR_TDM_SLIPS, 32'h0);
    reg_check(ADDR_TDM_ERRORS, 32'h0);
    for (int p = 0; p < 16; p++) reg_check(frame_words_addr(p), FRAME_WORDS_RESET);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_check(weight_addr(0, c), WEIGHT_RESET);
      reg_check(weight_addr(15, c), WEIGHT_RESET);
      for (int k = 0; k < 4; k++) reg_check(counter_addr(c, k), 32'h0);
      reg_check(counter_addr(c, 1) + 12'h4, 32'h0);
    end

    // Spend the packet that the core discards after a reset
    void'(queue_packet(0, 64, MUST_DROP));
    wait_ingress_idle(200);
    reg_check(counter_addr(0, COUNT_DROPS), 32'h1);

    // Field widths and floor
    note("read and write");
    reg_write(frame_words_addr(0), 500);
    reg_write(frame_words_addr(1), 700);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_CLASS_MAP, 32'hFFFF_FFFF);
    reg_check(ADDR_CLASS_MAP, 32'h00FF_FFFF);
    reg_write(ADDR_CLASS_MAP, CLASS_MAP_RESET);
    reg_check(ADDR_CLASS_MAP, CLASS_MAP_RESET);
    reg_write(frame_words_addr(2), 5);
    reg_check(frame_words_addr(2), 258);
    reg_write(frame_words_addr(2), 257);
    reg_check(frame_words_addr(2), 258);
    reg_write(frame_words_addr(2), 258);
    reg_check(frame_words_addr(2), 258);
    reg_write(frame_words_addr(2), 32'hFFFF_2345);
    reg_check(frame_words_addr(2), 32'h2345);
    reg_write(frame_words_addr(2), 32'h0000_3FFF);
    reg_check(frame_words_addr(2), 32'h3FFF);
    reg_write(frame_words_addr(2), 32'h0000_4000);
    reg_check(frame_words_addr(2), 258);
    reg_write(frame_words_addr(2), 32'h0000_C101);
    reg_check(frame_words_addr(2), 258);
    reg_write(frame_words_addr(2), 32'h0000_8103);
    reg_check(frame_words_addr(2), 259);
    reg_write(weight_addr(2, 1), 32'hFFFF_FFFF);
    reg_check(weight_addr(2, 1), 32'h3FF);
    reg_write(weight_addr(2, NUM_CLASSES - 1), 32'h155);
    reg_check(weight_addr(2, NUM_CLASSES - 1), 32'h155);
    reg_check(weight_addr(2, 1), 32'h3FF);
    reg_check(frame_words_addr(1), 700);

    // Error responses
    note("SLVERR cases");
    bad = '{12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h13C, 12'h500, 12'h5FC, 12'h700, 12'h7FC, 12'hFFC};
    if (NUM_CLASSES < 8) bad.push_back(weight_addr(0, NUM_CLASSES));
    if (NUM_CLASSES < 8) bad.push_back(counter_addr(NUM_CLASSES, 0));
    if (NUM_CLASSES == 8) bad.push_back(12'h900);
    foreach (bad[i]) begin
      expect_slverr_read(bad[i]);
      expect_slverr_write(bad[i], 32'h0000_0155, 4'hF);
    end
    expect_slverr_read(12'h001);
    expect_slverr_read(12'h006);
    expect_slverr_read(12'h10A);
    expect_slverr_write(12'h105, 300, 4'hF);
    expect_slverr_write(12'h006, 0, 4'hF);
    reg_check(frame_words_addr(0), 500);
    reg_check(weight_addr(0, 0), WEIGHT_RESET);
    reg_check(weight_addr(0, 1), WEIGHT_RESET);
    expect_slverr_write(ADDR_ID, 0, 4'hF);
    expect_slverr_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_slverr_write(ADDR_TDM_UNDERRUNS, 32'h1234, 4'hF);
    expect_slverr_write(ADDR_TDM_SLIPS, 32'h1234, 4'hF);
    expect_slverr_write(ADDR_TDM_ERRORS, 32'h1234, 4'hF);
    expect_slverr_write(counter_addr(0, 0), 32'h1234, 4'hF);
    expect_slverr_write(counter_addr(1, 1) + 12'h4, 32'h1234, 4'hF);
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_STATUS, 32'h0);
    reg_check(ADDR_TDM_SLIPS, 32'h0);
    reg_check(counter_addr(0, 0), 32'h0);
    expect_slverr_write(ADDR_CONTROL, 0, 4'h1);
    expect_slverr_write(ADDR_CONTROL, 0, 4'h7);
    expect_slverr_write(ADDR_CONTROL, 0, 4'hE);
    expect_slverr_write(ADDR_CONTROL, 0, 4'h0);
    expect_slverr_write(frame_words_addr(1), 300, 4'h3);
    expect_slverr_write(weight_addr(3, 0), 5, 4'h1);
    reg_check(ADDR_CONTROL, 32'h1);
    reg_check(frame_words_addr(1), 700);
    reg_check(weight_addr(3, 0), WEIGHT_RESET);

    // Write and read together
    note("write and read together");
    fork
      axil_write(weight_addr(1, 0), 32'h2AA, 4'hF, response);
      axil_read(weight_addr(1, 0), read_data, read_response);
    join
    if (response != RESP_OKAY || read_response != RESP_OKAY || read_data != 32'h2AA) fail($sformatf("read beside a write returned %08h (responses %0d %0d)", read_data, response, read_response));
    fork
      axil_write(ADDR_CLASS_MAP, 32'h0012_3456, 4'hF, response);
      axil_read(ADDR_CLASS_MAP, read_data, read_response);
    join
    if (read_data != 32'h0012_3456) fail($sformatf("CLASS_MAP read beside its write returned %08h", read_data));
    shadow_class_map = 32'h0012_3456;
    register_writes += 2;

    // Channel order
    note("channel order");
    axil_write(weight_addr(1, 1), 32'h011, 4'hF, response, 3, 0, 0);
    reg_check(weight_addr(1, 1), 32'h011);
    axil_write(weight_addr(1, 2), 32'h022, 4'hF, response, 0, 4, 0);
    reg_check(weight_addr(1, 2), 32'h022);
    axil_write(weight_addr(1, 3), 32'h033, 4'hF, response, 0, 0, 6);
    axil_read(weight_addr(1, 3), read_data, read_response, 5);
    if (read_data != 32'h033) fail($sformatf("slow read returned %08h", read_data));
    reg_write(ADDR_CLASS_MAP, CLASS_MAP_RESET);

    // Register sweep
    note("register sweep");
    for (int p = 0; p < 16; p++) begin
      reg_write(frame_words_addr(p), 300 + 37 * p);
      for (int c = 0; c < NUM_CLASSES; c++) reg_write(weight_addr(p, c), (p * 8 + c) * 7 + 1);
    end
    for (int p = 0; p < 16; p++) begin
      reg_check(frame_words_addr(p), 300 + 37 * p);
      for (int c = 0; c < NUM_CLASSES; c++) reg_check(weight_addr(p, c), (p * 8 + c) * 7 + 1);
    end

    // Partial writes to every profile
    note("partial writes to every profile");
    for (int p = 0; p < 16; p++) begin
      expect_slverr_write(frame_words_addr(p), 32'h0000_1FFF, 4'h3);
      reg_check(frame_words_addr(p), 300 + 37 * p);
      expect_slverr_write(weight_addr(p, p % NUM_CLASSES), 32'h0000_02AA, 4'hB);
      reg_check(weight_addr(p, p % NUM_CLASSES), (p * 8 + p % NUM_CLASSES) * 7 + 1);
    end
    reg_write(frame_words_addr(0), 500);

    // Traffic and STATUS
    note("traffic and counters");
    radio_mode = RADIO_HIGH;
    tdm_pace(256, 500);
    set_generator(8'h0F, 64, 1000, MAY_DROP, 250);
    wait_frames(6, 6000);
    wait_words_left(0, 3000);
    radio_mode = RADIO_LOW;
    wait_header_visible(100);
    wait_cycles(50);
    check_status();
    radio_mode = RADIO_HIGH;
    wait_frames(2, 3000);

    // Two snapshots, then high word
    reg_read(counter_addr(0, COUNT_BYTES), data);
    reg_read(counter_addr(1, COUNT_BYTES), data);
    reg_check(counter_addr(1, COUNT_BYTES) + 12'h4, 32'h0);
    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters();
    check_tdm_counters();
    check_counter_increments(2);
  endtask

  // Read a byte counter while its class streams in, so that increments meet the low-word reads
  task automatic check_counter_increments(int class_index);
    bit [31:0] low;
    bit [31:0] high;
    longint unsigned value [8];
    int unsigned start [8];
    int unsigned finish [8];
    note($sformatf("reads of the class %0d byte counter while it counts", class_index));
    watch_class = class_index;
    watch_bytes = delivered_bytes[class_index];
    watch_cycle.delete();
    watch_value.delete();
    watch_cycle.push_back(cycle);
    watch_value.push_back(watch_bytes);
    for (int i = 0; i < 10; i++) void'(queue_packet(3'(class_index), 600 + 8 * i + i % 8, MUST_DELIVER));
    wait_cycles(30);
    for (int i = 0; i < 8; i++) begin
      start[i] = cycle;
      reg_read(counter_addr(class_index, COUNT_BYTES), low);
      finish[i] = cycle;
      reg_read(counter_addr(class_index, COUNT_BYTES) + 12'h4, high);
      if (high != 32'h0) fail($sformatf("byte counter high word %08h below 2^32 bytes", high));
      value[i] = {high[15:0], low};
    end
    wait_cycles(COUNTER_SLACK + 2);
    watch_class = -1;
    if (watch_at(finish[7]) == watch_at(start[0])) fail("the watched class did not count during the reads");
    for (int i = 0; i < 8; i++) begin
      if (value[i] < watch_at(start[i] - COUNTER_SLACK) || value[i] > watch_at(finish[i] + COUNTER_SLACK)) begin
        fail($sformatf("byte counter read %0d gave %0d, pins counted %0d to %0d", i, value[i], watch_at(start[i] - COUNTER_SLACK), watch_at(finish[i] + COUNTER_SLACK)));
      end
      if (i > 0 && value[i] < value[i - 1]) fail($sformatf("byte counter went back from %0d to %0d", value[i - 1], value[i]));
    end
    wait_ingress_idle(4000);
    wait_quiet(6000);
    check_counters();
  endtask

  // Resets

  task automatic make_writes_odd();
    reg_write(weight_addr(0, 1), 200);
    if (register_writes % 2 == 0) reg_write(weight_addr(0, 2), 150);
    if (register_writes % 2 == 0) fail("bench could not make the write count odd");
  endtask

  task automatic test_reset_core();
    int frame_words [16];
    bit [1:0] response;
    bit [31:0] data;
    bit [1:0] read_response;
    longint unsigned value;
    frame_words = '{default: 0};
    frame_words[0] = 600;
    watchdog_cycles = 36000;
    start_up(frame_words);
    radio_mode = RADIO_HIGH;
    tdm_pace(256, 600);
    set_generator(8'h0F, 64, 1518, MAY_DROP, 400);
    make_writes_odd();
    wait_frames(4, 4000);

    // Core reset mid-packet
    note("core reset mid-packet");
    generator_on = 1'b0;
    wait_ingress_idle(4000);
    void'(queue_packet(1, 1500, MAY_DROP));
    while (!(send_active && send_beat >= 60)) @(tick);
    fork
      axil_write(weight_addr(0, 3), 77, 4'hF, response);
      begin
        wait_cycles(3);
        want_rst_n = 1'b0;
        wait_cycles(12);
        want_rst_n = 1'b1;
      end
    join
    if (response == RESP_ABORTED) fail("write accepted before the core reset got no response");
    if (core_up && cycle < core_rise + 2) wait_cycles(2);

    // First accesses after reset
    axil_read(weight_addr(0, 1), data, read_response);
    if (read_response != RESP_OKAY || data != WEIGHT_RESET) fail($sformatf("WEIGHT[0][1] reads %08h after the core reset, expected the reset value", data));
    note($sformatf("after the core reset: packet beat at +%0d, read address at axil edge of cycle +%0d", first_packet_beat - core_rise, cycle_of_axil_edge(last_ar_edge) - core_rise));
    if (first_packet_beat == 0 || first_packet_beat > core_rise + 3) fail($sformatf("first packet beat after the core reset at cycle +%0d", first_packet_beat - core_rise));
    if (cycle_of_axil_edge(last_ar_edge) > core_rise + 8) fail($sformatf("first read after the core reset accepted at cycle +%0d", cycle_of_axil_edge(last_ar_edge) - core_rise));
    wait_cycles(80);
    if (first_header == 0 || first_tdm_word == 0 || first_tdm_word > first_header + 3) fail($sformatf("first TDM word after the core reset at +%0d, first header at +%0d", first_tdm_word - core_rise, first_header - core_rise));
    reg_check(ADDR_CONTROL, 32'h1);
    reg_check(weight_addr(0, 3), WEIGHT_RESET);
    reg_check(frame_words_addr(0), FRAME_WORDS_RESET);
    reg_write(frame_words_addr(0), 600);
    wait_ingress_idle(2000);
    read_counter(1, COUNT_DROPS, value);
    if (value != 1) fail($sformatf("the discarded tail counts %0d drops, expected 1", value));

    // Traffic through frame 0
    set_generator(8'h0F, 64, 1518, MAY_DROP, 400);
    make_writes_odd();
    wait_frames(3, 12000);

    // Core reset at a waiting header
    note("core reset between packets while a header waits");
    generator_on = 1'b0;
    wait_ingress_idle(4000);
    wait_words_left(0, 3000);
    radio_mode = RADIO_LOW;
    wait_header_visible(100);
    want_rst_n = 1'b0;
    wait_cycles(10);
    want_rst_n = 1'b1;
    void'(queue_packet(2, 100, MAY_DROP));
    void'(queue_packet(2, 120, MUST_DELIVER));
    request_profile(2);
    while (!(core_up && cycle > core_rise + 3)) @(tick);
    reg_check(weight_addr(0, 1), WEIGHT_RESET);
    reg_write(frame_words_addr(0), 600);
    reg_write(frame_words_addr(2), 700);
    wait_cycles(10);
    radio_mode = RADIO_HIGH;
    set_generator(8'h0F, 64, 1518, MAY_DROP, 400);
    wait_frames(4, 4000);
    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters();
    check_tdm_counters();
  endtask

  task automatic test_reset_axil();
    int frame_words [16];
    bit [1:0] response;
    bit [31:0] data;
    bit [1:0] read_response;
    int unsigned words_before;
    frame_words = '{default: 0};
    frame_words[0] = 600;
    watchdog_cycles = 30000;
    start_up(frame_words);
    radio_mode = RADIO_RANDOM;
    radio_percent = 85;
    tdm_pace(256, 750);
    set_generator(8'h0F, 64, 1518, MAY_DROP, 300);
    make_writes_odd();
    reg_write(weight_addr(0, 3), 140);
    reg_write(weight_addr(0, 0), 130);
    reg_write(ADDR_CLASS_MAP, CLASS_MAP_RESET);
    wait_frames(2, 4000);

    // AXI4-Lite reset mid-write
    note("AXI4-Lite reset mid-write");
    words_before = egress_words;
    fork
      axil_write(weight_addr(0, 3), 32'h1F0, 4'hF, response, 0, 40, 0);
      begin
        axil_step();
        while (last_aw_edge == 0 || axil_cycle <= last_aw_edge + 1) axil_step();
        want_axil_rst_n = 1'b0;
        wait_cycles(12);
        want_axil_rst_n = 1'b1;
      end
    join
    if (response != RESP_ABORTED) fail("the write cut by the AXI4-Lite reset completed");
    while (!(axil_up && axil_edge && axil_cycle == axil_rise + 2)) @(tick);
    axil_read(weight_addr(0, 3), data, read_response);
    if (read_response != RESP_OKAY || data != 32'd140) fail($sformatf("WEIGHT[0][3] reads %08h after the cut write, expected 140", data));
    note($sformatf("read address accepted %0d axil cycles after the reset ended", last_ar_edge - axil_rise));
    if (last_ar_edge > axil_rise + 3) fail($sformatf("first read after the AXI4-Lite reset accepted at axil edge +%0d", last_ar_edge - axil_rise));

    // AXI4-Lite reset before response
    note("AXI4-Lite reset before the write response");
    last_aw_edge = 0;
    fork
      axil_write(weight_addr(0, 0), 32'h0AB, 4'hF, response, 0, 0, 60);
      begin
        axil_step();
        while (last_aw_edge == 0 || last_w_edge < last_aw_edge || axil_cycle <= last_w_edge + 4) axil_step();
        want_axil_rst_n = 1'b0;
        wait_cycles(10);
        want_axil_rst_n = 1'b1;
      end
    join
    while (!(axil_up && axil_edge && axil_cycle == axil_rise + 2)) @(tick);
    axil_write(weight_addr(0, 2), 32'h0CD, 4'hF, response);
    if (response != RESP_OKAY) fail("first write after the AXI4-Lite reset failed");
    if (last_aw_edge > axil_rise + 3) fail($sformatf("first write after the AXI4-Lite reset accepted at axil edge +%0d", last_aw_edge - axil_rise));
    reg_read(weight_addr(0, 0), data);
    if (data != 32'd130 && data != 32'h0AB) fail($sformatf("WEIGHT[0][0] reads %08h, neither the old nor the new value", data));

    // AXI4-Lite reset while idle
    note("AXI4-Lite reset while idle");
    reg_write(weight_addr(0, 1), 210);
    if (register_writes % 2 == 0) reg_write(weight_addr(0, 1), 211);
    wait_cycles(20);
    want_axil_rst_n = 1'b0;
    wait_cycles(10);
    want_axil_rst_n = 1'b1;
    while (!(axil_up && axil_edge && axil_cycle == axil_rise + 2)) @(tick);
    reg_check(weight_addr(0, 2), 32'h0CD);
    reg_check(weight_addr(0, 1), (register_writes % 2 == 1) ? 32'd210 : 32'd211);
    reg_check(weight_addr(0, 3), 32'd140);
    reg_check(ADDR_CONTROL, 32'h1);
    reg_check(ADDR_CLASS_MAP, CLASS_MAP_RESET);
    reg_check(frame_words_addr(0), 600);

    // AXI4-Lite reset during a read
    note("AXI4-Lite reset mid-read");
    fork
      axil_read(ADDR_ID, data, read_response, 30);
      begin
        wait_cycles(10);
        want_axil_rst_n = 1'b0;
        wait_cycles(10);
        want_axil_rst_n = 1'b1;
      end
    join
    while (!(axil_up && axil_edge && axil_cycle == axil_rise + 2)) @(tick);
    reg_check(ADDR_ID, ID_VALUE);
    if (egress_words < words_before + 100) fail("egress stopped during the AXI4-Lite resets");

    // Drain and compare
    generator_on = 1'b0;
    radio_mode = RADIO_HIGH;
    wait_frames(2, 3000);
    wait_quiet(6000);
    check_counters();
    check_tdm_counters();
  endtask

  // Run selection

  // Weight 0 and the packet ingress

  // Send a 9,000-byte packet of class 3 with ten 64-byte packets of class 0 behind it, and
  // wait until the packet ingress has taken them all
  task automatic send_jumbo_behind(output int unsigned jumbo, output int unsigned shorts [$], input int unsigned profile_beat,
                                   input int profile, input int unsigned limit);
    int unsigned start;
    bit requested;
    jumbo = queue_packet(3, 9000, MUST_DELIVER);
    shorts.delete();
    for (int i = 0; i < 10; i++) shorts.push_back(queue_packet(0, 64, MUST_DELIVER));
    start = cycle;
    requested = 1'b0;
    while (send_queue.size() > 0 || send_active) begin
      @(tick);
      if (!requested && profile_beat > 0 && send_active && send_packet.id == jumbo && send_beat >= int'(profile_beat)) begin
        request_profile(profile);
        requested = 1'b1;
        note($sformatf("profile %0d requested at beat %0d of the class 3 packet", profile, send_beat));
      end
      if (cycle - start > limit) begin
        fail($sformatf("packet ingress stopped: %0d packets of class 0 not taken, the class 3 packet %0s at beat %0d",
                       send_queue.size(), (send_active && send_packet.id == jumbo) ? "held" : "taken", send_beat));
        return;
      end
    end
  endtask

  task automatic test_weight_zero();
    int frame_words [16];
    int unsigned jumbo;
    int unsigned shorts [$];
    frame_words = '{default: 0};
    frame_words[0] = 2000;
    frame_words[1] = 300;
    watchdog_cycles = 400000;
    start_up(frame_words);
    radio_mode = RADIO_HIGH;

    // Weight 0 at the packet's first beat, by a register write
    note("class 3 of weight 0 at the first beat of a 9,000-byte packet");
    reg_write(weight_addr(0, 3), 0);
    wait_cycles(100);
    send_jumbo_behind(jumbo, shorts, 0, 0, 30000);
    wait_quiet(8000);
    foreach (shorts[i]) if (!delivered_cycle_of.exists(shorts[i])) fail($sformatf("class 0 packet %0d not delivered", i));
    if (!(receive_active[3] && receive_length[3] > 0)) fail("no fragment of the class 3 packet left while it held the ingress");
    if (delivered_cycle_of.exists(jumbo)) fail("the class 3 packet of weight 0 was sent whole, its tail should wait for weight");
    reg_write(weight_addr(0, 3), WEIGHT_RESET);
    wait_quiet(8000);
    if (!delivered_cycle_of.exists(jumbo)) fail("the class 3 packet was not delivered once its class had weight again");
    check_counters();

    // Weight 0 from a capacity change while the packet enters
    note("class 3 of weight 0 in profile 1, selected while a 9,000-byte packet enters");
    reg_write(frame_words_addr(0), 300);
    reg_write(weight_addr(1, 3), 0);
    wait_frames(2, 6000);
    radio_mode = RADIO_RANDOM;
    radio_percent = 30;
    send_jumbo_behind(jumbo, shorts, 226, 1, 150000);
    if (frame_profile != 4'h1) fail($sformatf("profile %0d active after the ingress, expected 1", frame_profile));
    wait_quiet(60000);
    foreach (shorts[i]) if (!delivered_cycle_of.exists(shorts[i])) fail($sformatf("class 0 packet %0d not delivered", i));
    if (frame_profile != 4'h1) fail($sformatf("profile %0d active after the class 0 packets, expected 1", frame_profile));
    request_profile(0);
    radio_mode = RADIO_HIGH;
    wait_quiet(60000);
    if (!delivered_cycle_of.exists(jumbo)) fail("the class 3 packet was not delivered once profile 0 was active again");
    check_counters();
  endtask

  // STATUS around header transfers and acknowledges

  // Every field of a STATUS word must describe one cycle: the active profile is the one that
  // the last header carried, and the next profile is the one acknowledged for the header after
  // it, as it stood before or after an acknowledge that fell between the two headers
  function automatic void check_status_word(bit [31:0] data);
    int unsigned last;
    bit [3:0] in_force;
    bit allowed;
    last = int'(data[31:16]);
    if (!header_profile_of.exists(last)) begin
      fail($sformatf("STATUS %08h names header %0d, which has not left", data, last));
      return;
    end
    if (data[3:0] != header_profile_of[last]) begin
      fail($sformatf("STATUS %08h gives active profile %0d, header %0d carried %0d", data, data[3:0], last, header_profile_of[last]));
    end
    in_force = 4'h0;
    foreach (ack_frame_list[i]) if (ack_frame_list[i] <= last) in_force = ack_profile_list[i];
    allowed = (data[7:4] == in_force);
    foreach (ack_frame_list[i]) if (ack_frame_list[i] == last + 1 && ack_profile_list[i] == data[7:4]) allowed = 1'b1;
    if (!allowed) begin
      fail($sformatf("STATUS %08h gives next profile %0d after header %0d, which carried %0d; no acknowledge between headers %0d and %0d named it",
                     data, data[7:4], last, header_profile_of[last], last, last + 1));
    end
    if (data[15:8] != 8'h0) fail($sformatf("STATUS %08h has bits 15:8 set", data));
  endfunction

  task automatic test_status();
    int frame_words [16];
    bit [31:0] data;
    int profile;
    int unsigned reads;
    frame_words = '{default: 0};
    frame_words[0] = 300;
    frame_words[1] = 300;
    watchdog_cycles = 120000;
    start_up(frame_words);
    radio_mode = RADIO_HIGH;
    wait_frames(2, 3000);

    // Sweep the request across the header transfer and the read across both
    note("STATUS reads around a header transfer and an acknowledge");
    profile = 0;
    reads = 0;
    for (int request_delay = 6; request_delay <= 13; request_delay++) begin
      for (int read_delay = 0; read_delay < 16; read_delay++) begin
        profile = 1 - profile;
        wait_words_left(12, 3000);
        fork
          begin
            wait_cycles(request_delay);
            request_profile(profile);
          end
          begin
            wait_cycles(read_delay);
            reg_read(ADDR_STATUS, data);
            check_status_word(data);
            reads++;
          end
        join
        wait_frames(1, 3000);
      end
    end
    note($sformatf("%0d STATUS reads checked", reads));
    check_status();
  endtask

  task automatic finish_run();
    if (profile_misses > 1) note($sformatf("rad_profile differed from the profile of its frame on %0d words", profile_misses));
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    @(tick);
    note($sformatf("NUM_CLASSES %0d, period %0.2f ns", NUM_CLASSES, period_ns));
    if (trace) $display("CFG NUM_CLASSES %0d", NUM_CLASSES);
    if (!(test_name inside {"workload", "backpressure", "packets", "tdm", "acm", "axil", "reset_core", "reset_axil", "weight_zero", "status"})) begin
      fail($sformatf("unknown test %0s", test_name));
      finish_run();
    end
  end

  // Give each test a process of its own, which keeps the compiled bench small
  initial begin
    @(tick);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "packets") begin
      test_packets();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "tdm") begin
      test_tdm();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "acm") begin
      test_acm();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "axil") begin
      test_axil();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "reset_axil") begin
      test_reset_axil();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "weight_zero") begin
      test_weight_zero();
      finish_run();
    end
  end

  initial begin
    @(tick);
    if (test_name == "status") begin
      test_status();
      finish_run();
    end
  end

endmodule
