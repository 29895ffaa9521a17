// Testbench model and scoreboard

package bench_pkg;
  import engine_pkg::*;

  localparam int ENGINES = 2;
  localparam int ENDS = ENGINES * LINKS;
  localparam int NEIGHBOUR = -1;
  localparam int GROUPS = 16;
  localparam int COUNTERS = 128;
  localparam int ERROR_LIMIT = 25;
  localparam int STREAMS = 128;

  // Header marks in bits 63:56, so a received packet can be told from a sum
  localparam logic [7:0] MARK_PACKET = 8'hA5;
  localparam logic [7:0] MARK_CONTRIBUTION = 8'h3C;

  // Drop reasons, in the order of the counters
  localparam int DROP_SELF = 0;
  localparam int DROP_MCAST = 1;
  localparam int DROP_LANE = 2;
  localparam int DROP_TREE = 3;
  localparam int DROP_TYPE = 4;

  typedef logic [3:0][63:0] beats_t;

  // Queue held in an object, so that arrays of queues are changed through methods
  class fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T at(int k);
      return items[k];
    endfunction

    function void put(int k, T item);
      items[k] = item;
    endfunction

    function void remove(int k);
      items.delete(k);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  typedef struct {
    int src_end;
    int src_vc;
    beats_t beats;
    longint header_cycle;
    int pending;
    logic [ENGINES-1:0][LINKS-1:0] dest;
    logic [ENGINES-1:0][LINKS-1:0][1:0] dest_vc;
    logic [ENGINES-1:0] touches;
    bit at_risk;
    bit risk_limited;
  } record_t;

  typedef struct {
    int vc;
    beats_t beats;
    beats_t mask;
    int row_engine;
    int row_partition;
    int row_lane;
    int row_counter;
    logic [ENGINES-1:0] touches;
    bit at_risk;
    bit risk_limited;
  } sum_t;

  // Contribution taken by a neighbour, added to its row at the next cycle
  typedef struct {
    int engine;
    int link;
    beats_t beats;
    longint stamp;
  } contribution_t;

  typedef struct {
    bit live;
    bit complete;
    logic [5:0] count;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
  } row_t;

  // Ready drop that a test places on a neighbour: against a header of the engine's that follows
  // a last beat in the cycle before, or after the neighbour's own last beat
  localparam int DROP_AT_HEADER = 1;
  localparam int DROP_AFTER_PACKET = 2;

  typedef struct {
    int mode;
    int offset;
    int skip;
    logic [2:0] vcs;
    int length;
    longint mark;
    longint follow;
    longint low;
    bit done;
  } ready_drop_t;

  typedef fifo #(int) id_fifo;
  typedef fifo #(sum_t) sum_fifo;
  typedef fifo #(beats_t) beats_fifo;
  typedef fifo #(longint) time_fifo;

  // Run state
  int errors;
  longint cycle;
  int next_id;
  longint unsigned rng_state[STREAMS];
  int latency_worst;
  int latency_last;
  bit trace;

  // Configuration mirror
  logic [2:0] node[ENGINES][3];
  logic [5:0] mcast[ENGINES][GROUPS];
  logic [31:0] tree[ENGINES][TREES];
  logic [7:0] credit_reg[ENGINES];
  bit enabled[ENGINES];
  int peer_engine[ENGINES][LINKS];
  int peer_link[ENGINES][LINKS];

  // Counters mirror
  longint drop_count[ENGINES][5];
  longint cut_drops[ENGINES][5];
  longint overrun_count[ENGINES];
  longint packets_in[ENGINES];
  longint packets_out[ENGINES];

  // Expected traffic
  record_t records[int];
  id_fifo order_q[ENGINES][LINKS][ENDS][3];
  sum_fifo sums[ENGINES][LINKS];
  row_t rows[ENGINES][PARTITIONS][4][COUNTERS];
  bit key_busy[ENGINES][PARTITIONS][4][COUNTERS];
  int last_pick[ENGINES][PARTITIONS][4];
  contribution_t arrivals[$];
  int loss_allowance[ENGINES][LINKS];
  longint lost_packets;
  longint lost_at[ENGINES][LINKS];
  longint delivered[ENGINES][LINKS];
  longint delivered_total;

  // Neighbour senders
  int tx_credits[ENDS][3];
  int tx_limit[ENDS][3];
  longint credit_pulses[ENDS][3];
  beats_fifo send_q[ENDS][3];
  int gen_kind[ENDS];
  logic [2:0] gen_vcs[ENDS];
  logic [5:0] gen_outputs[ENDS][2];
  logic [ENDS-1:0] gen_targets[ENDS][2];
  int gen_gap[ENDS];
  bit sender_busy[ENDS];
  int sender_beat[ENDS];
  longint sent_packets[ENDS];
  longint sent_end[ENDS][2];
  longint closed_cycle[ENDS];
  ready_drop_t ready_drop[ENDS];

  // Neighbour receivers
  int rx_cap[ENDS][3];

  // Monitors of links between engines, sender * 2 + receiver
  int monitor_credits[ENGINES * 2][3];
  int monitor_limit[ENGINES * 2][3];
  bit monitor_open[ENGINES * 2];
  longint monitor_packets[ENGINES * 2][3];
  longint crossed[ENGINES][ENGINES];
  int rx_held[ENDS][3];
  int rx_owed[ENDS][3];
  time_fifo rx_due[ENDS][3];
  int rx_delay[ENDS];
  int rx_jitter[ENDS];
  logic [2:0] rx_stall[ENDS];
  bit nb_ready[ENDS];
  bit link_open[ENDS];
  int receiver_beat[ENDS];
  longint received_packets[ENDS];

  // Model and scoreboard, kept in a class so that simulators compile each function once
  class bench_model;

    // Report and count an error
    static function void fail(string message);
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
      if (errors == ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d errors", errors);
        $fatal(1, "too many errors");
      end
    endfunction

    // Seed one random stream per user
    static function void seed_streams(int seed);
      for (int s = 0; s < STREAMS; s++)
        rng_state[s] = 64'h9E3779B97F4A7C15 * longint'(s + 1) ^ (64'hD1B54A32D192ED03 * longint'(seed + 17));
      for (int s = 0; s < STREAMS; s++)
        if (rng_state[s] == 0)
          rng_state[s] = 64'h1234567;
    endfunction

    // Draw 32 bits from a stream (xorshift64*)
    static function int unsigned draw(int stream);
      longint unsigned value;
      value = rng_state[stream];
      value ^= value >> 12;
      value ^= value << 25;
      value ^= value >> 27;
      rng_state[stream] = value;
      value = value * 64'h2545F4914F6CDD1D;
      return value[63:32];
    endfunction

    static function int draw_range(int stream, int low, int high);
      return low + int'(draw(stream) % (high - low + 1));
    endfunction

    static function logic [63:0] draw64(int stream);
      return {draw(stream), draw(stream)};
    endfunction

    static function int end_of(int engine, int link);
      return engine * LINKS + link;
    endfunction

    // Clear the whole bench state
    static function void init_bench(int seed);
      errors = 0;
      next_id = 1;
      latency_worst = 0;
      latency_last = 0;
      lost_packets = 0;
      delivered_total = 0;
      seed_streams(seed);
      records.delete();
      arrivals.delete();
      for (int e = 0; e < ENGINES; e++)
        for (int o = 0; o < LINKS; o++) begin
          sums[e][o] = new();
          for (int src = 0; src < ENDS; src++)
            for (int v = 0; v < 3; v++)
              order_q[e][o][src][v] = new();
        end
      for (int e = 0; e < ENGINES; e++) begin
        config_reset(e);
        model_reset(e);
        for (int l = 0; l < LINKS; l++) begin
          peer_engine[e][l] = NEIGHBOUR;
          peer_link[e][l] = 0;
          lost_at[e][l] = 0;
        end
      end
      for (int m = 0; m < ENGINES * 2; m++) begin
        monitor_open[m] = 0;
        for (int v = 0; v < 3; v++) begin
          monitor_credits[m][v] = 0;
          monitor_limit[m][v] = 0;
          monitor_packets[m][v] = 0;
        end
      end
      for (int a = 0; a < ENGINES; a++)
        for (int b = 0; b < ENGINES; b++)
          crossed[a][b] = 0;
      for (int n = 0; n < ENDS; n++) begin
        gen_kind[n] = 0;
        gen_vcs[n] = 3'b011;
        gen_outputs[n][0] = 6'h3F;
        gen_outputs[n][1] = 6'h3F;
        gen_targets[n][0] = '0;
        gen_targets[n][1] = '0;
        gen_gap[n] = 0;
        sender_busy[n] = 0;
        sender_beat[n] = -1;
        receiver_beat[n] = -1;
        sent_packets[n] = 0;
        sent_end[n][0] = -1;
        sent_end[n][1] = -1;
        closed_cycle[n] = -1;
        ready_drop[n] = '{mode: 0, offset: 0, skip: 0, vcs: 3'b000, length: 0, mark: -1, follow: -1, low: -1, done: 0};
        received_packets[n] = 0;
        rx_delay[n] = 4;
        rx_jitter[n] = 0;
        rx_stall[n] = 3'b000;
        nb_ready[n] = 1;
        link_open[n] = 0;
        for (int v = 0; v < 3; v++) begin
          tx_credits[n][v] = 0;
          tx_limit[n][v] = 0;
          credit_pulses[n][v] = 0;
          rx_cap[n][v] = (v == 2) ? VC2_CREDITS : 8;
          rx_held[n][v] = 0;
          rx_owed[n][v] = 0;
          rx_due[n][v] = new();
          send_q[n][v] = new();
        end
      end
    endfunction

    // Return the configuration mirror to its reset values
    static function void config_reset(int e);
      for (int d = 0; d < 3; d++)
        node[e][d] = 3'd0;
      for (int g = 0; g < GROUPS; g++)
        mcast[e][g] = 6'd0;
      for (int t = 0; t < TREES; t++)
        tree[e][t] = 32'd0;
      credit_reg[e] = 8'h88;
      enabled[e] = 0;
    endfunction

    // Forget everything an engine holds (core reset)
    static function void model_reset(int e);
      int keys[$];
      for (int p = 0; p < PARTITIONS; p++)
        for (int l = 0; l < 4; l++) begin
          last_pick[e][p][l] = -1;
          for (int c = 0; c < COUNTERS; c++) begin
            rows[e][p][l][c] = '{default: 0};
            key_busy[e][p][l][c] = 0;
          end
        end
      drop_arrivals(e);
      for (int r = 0; r < 5; r++) begin
        drop_count[e][r] = 0;
        cut_drops[e][r] = 0;
      end
      overrun_count[e] = 0;
      packets_in[e] = 0;
      packets_out[e] = 0;
      for (int o = 0; o < LINKS; o++) begin
        loss_allowance[e][o] = 0;
        delivered[e][o] = 0;
      end
      foreach (records[id])
        if (records[id].touches[e])
          keys.push_back(id);
      foreach (keys[k])
        forget_record(keys[k]);
      for (int o = 0; o < LINKS; o++)
        for (int s = sums[e][o].size() - 1; s >= 0; s--)
          if (sums[e][o].at(s).touches[e])
            sums[e][o].remove(s);
    endfunction

    // Mark everything that touches a reset engine as possibly lost (two-engine bench)
    static function void model_reset_shared(int e);
      foreach (records[id])
        if (records[id].touches[e]) begin
          records[id].at_risk = 1;
          records[id].risk_limited = 0;
        end
      for (int f = 0; f < ENGINES; f++)
        for (int o = 0; o < LINKS; o++)
          for (int s = 0; s < sums[f][o].size(); s++)
            if (sums[f][o].at(s).touches[e]) begin
              sum_t s_item;
              s_item = sums[f][o].at(s);
              s_item.at_risk = 1;
              s_item.risk_limited = 0;
              sums[f][o].put(s, s_item);
            end
      for (int p = 0; p < PARTITIONS; p++)
        for (int l = 0; l < 4; l++) begin
          last_pick[e][p][l] = -1;
          for (int c = 0; c < COUNTERS; c++)
            rows[e][p][l][c] = '{default: 0};
        end
      drop_arrivals(e);
      for (int r = 0; r < 5; r++) begin
        drop_count[e][r] = 0;
        cut_drops[e][r] = 0;
      end
      overrun_count[e] = 0;
      packets_in[e] = 0;
      packets_out[e] = 0;
    endfunction

    static function void forget_record(int id);
      record_t r;
      r = records[id];
      for (int e = 0; e < ENGINES; e++)
        for (int o = 0; o < LINKS; o++)
          if (r.dest[e][o])
            remove_from_order(e, o, r.src_end, r.src_vc, id);
      records.delete(id);
    endfunction

    static function void remove_from_order(int e, int o, int src, int vc, int id);
      for (int k = 0; k < order_q[e][o][src][vc].size(); k++)
        if (order_q[e][o][src][vc].at(k) == id) begin
          order_q[e][o][src][vc].remove(k);
          return;
        end
    endfunction

    // Apply a register write to the mirror
    static function void mirror_write(int e, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] old_value;
      logic [31:0] value;
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      old_value = mirror_read(e, word);
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      if (word == REG_CONTROL)
        enabled[e] = value[0];
      else if (word == REG_NODE) begin
        node[e][0] = value[2:0];
        node[e][1] = value[6:4];
        node[e][2] = value[10:8];
      end
      else if (word == REG_CREDIT)
        credit_reg[e] = value[7:0];
      else if (word >= REG_MCAST && word < REG_MCAST + 12'd64)
        mcast[e][(word - REG_MCAST) >> 2] = value[5:0];
      else if (word >= REG_TREE && word < REG_TREE + 12'd64)
        tree[e][(word - REG_TREE) >> 2] = value & 32'h0777_173F;
      else if (word >= REG_DROP_SELF && word <= REG_DROP_TYPE) begin
        drop_count[e][(word - REG_DROP_SELF) >> 2] = 0;
        cut_drops[e][(word - REG_DROP_SELF) >> 2] = 0;
      end
      else if (word == REG_ACCUM_OVERRUN)
        overrun_count[e] = 0;
      else if (word == REG_PACKETS_IN)
        packets_in[e] = 0;
      else if (word == REG_PACKETS_OUT)
        packets_out[e] = 0;
    endfunction

    // Value a register should read, from the mirror
    static function logic [31:0] mirror_read(int e, logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_ID)
        return ENGINE_ID;
      if (word == REG_PARAMS)
        return 32'(LANES) | (32'(PARTITIONS) << 8) | (32'(LINKS) << 16);
      if (word == REG_CONTROL)
        return {31'd0, enabled[e]};
      if (word == REG_NODE)
        return {21'd0, node[e][2], 1'b0, node[e][1], 1'b0, node[e][0]};
      if (word == REG_CREDIT)
        return {24'd0, credit_reg[e]};
      if (word == REG_STATUS) begin
        logic [31:0] status;
        status = 0;
        for (int l = 0; l < LINKS; l++) begin
          status[l] = enabled[e];
          status[8 + l] = (peer_engine[e][l] == NEIGHBOUR) ? nb_ready[e * LINKS + l] : enabled[peer_engine[e][l]];
        end
        return status;
      end
      if (word >= REG_MCAST && word < REG_MCAST + 12'd64)
        return {26'd0, mcast[e][(word - REG_MCAST) >> 2]};
      if (word >= REG_TREE && word < REG_TREE + 12'd64)
        return tree[e][(word - REG_TREE) >> 2];
      if (word >= REG_DROP_SELF && word <= REG_DROP_TYPE)
        return saturate(drop_count[e][(word - REG_DROP_SELF) >> 2]);
      if (word == REG_ACCUM_OVERRUN)
        return saturate(overrun_count[e]);
      if (word == REG_PACKETS_IN)
        return saturate(packets_in[e]);
      if (word == REG_PACKETS_OUT)
        return saturate(packets_out[e]);
      return 32'd0;
    endfunction

    static function logic [31:0] saturate(longint value);
      return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : value[31:0];
    endfunction

    static function bit mapped(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      return word <= REG_STATUS
          || (word >= REG_MCAST && word < REG_MCAST + 12'd64)
          || (word >= REG_TREE && word < REG_TREE + 12'd64)
          || (word >= REG_DROP_SELF && word <= REG_PACKETS_OUT);
    endfunction

    // Grant of a VC that an engine sends when a link opens
    static function int grant_of(int e, int vc);
      logic [3:0] field;
      if (vc == 2)
        return VC2_CREDITS;
      field = (vc == 0) ? credit_reg[e][3:0] : credit_reg[e][7:4];
      return (field == 0 || field > 8) ? 8 : int'(field);
    endfunction

    // Routing

    static function int route(int e, logic [2:0] dest_x, logic [2:0] dest_y, logic [2:0] dest_z);
      logic [2:0] dest[3];
      logic [2:0] distance;
      dest[0] = dest_x;
      dest[1] = dest_y;
      dest[2] = dest_z;
      for (int d = 0; d < 3; d++)
        if (dest[d] != node[e][d]) begin
          distance = dest[d] - node[e][d];
          return (distance <= 3'd4) ? 2 * d : 2 * d + 1;
        end
      return -1;
    endfunction

    static function bit wraps(int e, int o);
      int d;
      d = o / 2;
      return (o % 2 == 0) ? (node[e][d] == 3'd7) : (node[e][d] == 3'd0);
    endfunction

    // VC on output o of a packet that arrived on in_link (-1 for a packet made here) and in_vc
    static function int output_vc(int e, int in_link, int in_vc, int o);
      if (wraps(e, o))
        return 1;
      if (in_link >= 0 && in_link / 2 == o / 2)
        return in_vc;
      return 0;
    endfunction

    // Decision at decode

    // Reason a packet is dropped at decode, in the order the checks run, or -1 when it is kept
    static function int drop_reason(int e, int in_link, int vc, logic [63:0] header);
      logic [1:0] kind;
      logic [31:0] entry;
      kind = header[1:0];
      if (kind == TYPE_RESERVED || (kind == TYPE_ACCUMULATE) != (vc == 2))
        return DROP_TYPE;
      if (kind == TYPE_UNICAST)
        return (route(e, header[4:2], header[7:5], header[10:8]) < 0) ? DROP_SELF : -1;
      if (kind == TYPE_MULTICAST)
        return ((mcast[e][header[14:11]] & ~(6'd1 << in_link)) == 0) ? DROP_MCAST : -1;
      if (int'(header[18:17]) >= LANES)
        return DROP_LANE;
      entry = tree[e][header[14:11]];
      if (entry[5:0] == 0
          || (entry[12] && route(e, entry[18:16], entry[22:20], entry[26:24]) < 0)
          || (!entry[12] && entry[10:8] >= 3'd6))
        return DROP_TREE;
      return -1;
    endfunction

    // Predict what engine e does with a packet taken on in_link
    static function void model_packet(int e, int in_link, int vc, beats_t beats, beats_t mask, int id);
      logic [63:0] header;
      int reason;
      header = beats[0];
      packets_in[e]++;
      if (id > 0)
        records[id].touches[e] = 1;
      reason = drop_reason(e, in_link, vc, header);
      if (reason >= 0) begin
        drop_count[e][reason]++;
        return;
      end
      if (header[1:0] == TYPE_UNICAST) begin
        int o;
        o = route(e, header[4:2], header[7:5], header[10:8]);
        forward(e, o, output_vc(e, in_link, vc, o), beats, mask, id);
      end
      else if (header[1:0] == TYPE_MULTICAST) begin
        logic [5:0] outputs;
        outputs = mcast[e][header[14:11]] & ~(6'd1 << in_link);
        for (int o = 0; o < LINKS; o++)
          if (outputs[o])
            forward(e, o, output_vc(e, in_link, vc, o), beats, mask, id);
      end
      else
        arrivals.push_back('{engine: e, link: in_link, beats: beats, stamp: cycle});
    endfunction

    // Forget the contributions not yet added in a reset engine
    static function void drop_arrivals(int e);
      for (int k = arrivals.size() - 1; k >= 0; k--)
        if (arrivals[k].engine == e)
          arrivals.delete(k);
    endfunction

    // Add the contributions taken before this cycle. Those taken in one cycle reach their lane
    // together, and the lane picks them in link order, starting after the link it picked last.
    static function void add_arrivals();
      while (arrivals.size() > 0 && arrivals[0].stamp < cycle) begin
        longint stamp;
        int next;
        int next_rank;
        stamp = arrivals[0].stamp;
        next = 0;
        next_rank = LINKS;
        for (int k = 0; k < arrivals.size() && arrivals[k].stamp == stamp; k++) begin
          int e;
          int p;
          int lane;
          int rank;
          e = arrivals[k].engine;
          p = arrivals[k].beats[0][16:15];
          lane = arrivals[k].beats[0][18:17];
          rank = (arrivals[k].link - last_pick[e][p][lane] + LINKS - 1) % LINKS;
          if (rank < next_rank) begin
            next = k;
            next_rank = rank;
          end
        end
        begin
          contribution_t taken;
          taken = arrivals[next];
          arrivals.delete(next);
          accumulate(taken.engine, taken.link, taken.beats);
        end
      end
    endfunction

    // Note a packet cut short at an ingress, whose header may have been counted as a drop
    static function void packet_cut(int e, int link, int vc, logic [63:0] header);
      int reason;
      reason = drop_reason(e, link, vc, header);
      if (reason >= 0)
        cut_drops[e][reason]++;
    endfunction

    // Send a packet out of engine e on o, to a neighbour or on to the peer engine
    static function void forward(int e, int o, int vc, beats_t beats, beats_t mask, int id);
      if (peer_engine[e][o] != NEIGHBOUR) begin
        model_packet(peer_engine[e][o], peer_link[e][o], vc, beats, mask, id);
        return;
      end
      if (id > 0) begin
        record_t r;
        r = records[id];
        if (r.dest[e][o])
          fail($sformatf("model: packet %0d reaches engine %0d output %0d twice", id, e, o));
        r.dest[e][o] = 1;
        r.dest_vc[e][o] = 2'(vc);
        r.pending++;
        records[id] = r;
        order_q[e][o][r.src_end][r.src_vc].push(id);
      end
      else begin
        sum_t s;
        s.vc = vc;
        s.beats = beats;
        s.mask = mask;
        s.row_engine = -1;
        s.touches = '0;
        s.touches[e] = 1;
        s.at_risk = 0;
        s.risk_limited = 0;
        sums[e][o].push(s);
      end
    endfunction

    // Add a contribution to its counter row
    static function void accumulate(int e, int in_link, beats_t beats);
      logic [63:0] header;
      logic [31:0] entry;
      int t;
      int p;
      int lane;
      int c;
      int o;
      bit to_unicast;
      row_t row;
      header = beats[0];
      t = header[14:11];
      p = header[16:15];
      lane = header[18:17];
      c = header[25:19];
      entry = tree[e][t];
      to_unicast = entry[12];
      last_pick[e][p][lane] = in_link;
      row = rows[e][p][lane][c];
      if (row.complete) begin
        overrun_count[e]++;
        return;
      end
      if (!row.live) begin
        row.live = 1;
        row.count = 0;
        row.x = 0;
        row.y = 0;
        row.z = 0;
      end
      row.x += beats[1][31:0];
      row.y += beats[1][63:32];
      row.z += beats[2][31:0];
      row.count++;
      if (row.count == entry[5:0]) begin
        beats_t sum_beats;
        beats_t sum_mask;
        int vc;
        row.complete = 1;
        sum_beats = '0;
        sum_mask = '1;
        sum_beats[0][1:0] = to_unicast ? TYPE_UNICAST : TYPE_ACCUMULATE;
        sum_beats[0][4:2] = entry[18:16];
        sum_beats[0][7:5] = entry[22:20];
        sum_beats[0][10:8] = entry[26:24];
        sum_beats[0][14:11] = 4'(t);
        sum_beats[0][16:15] = 2'(p);
        sum_beats[0][18:17] = 2'(lane);
        sum_beats[0][25:19] = 7'(c);
        sum_beats[1] = {row.y, row.x};
        sum_beats[2] = {26'd0, row.count, row.z};
        if (to_unicast) begin
          o = route(e, entry[18:16], entry[22:20], entry[26:24]);
          vc = output_vc(e, -1, 0, o);
        end
        else begin
          o = entry[10:8];
          vc = 2;
        end
        if (peer_engine[e][o] != NEIGHBOUR) begin
          row = '{default: 0};
          rows[e][p][lane][c] = row;
          model_packet(peer_engine[e][o], peer_link[e][o], vc, sum_beats, sum_mask, 0);
          return;
        end
        begin
          sum_t s;
          s.vc = vc;
          s.beats = sum_beats;
          s.mask = sum_mask;
          s.row_engine = e;
          s.row_partition = p;
          s.row_lane = lane;
          s.row_counter = c;
          s.touches = '0;
          s.touches[e] = 1;
          s.at_risk = 0;
          s.risk_limited = 0;
          sums[e][o].push(s);
        end
      end
      rows[e][p][lane][c] = row;
    endfunction

    // Scoreboard entry points

    // A neighbour has sent the last beat of a packet into engine e on link
    static function void packet_sent(int e, int link, int vc, beats_t beats, longint header_cycle);
      int id;
      id = 0;
      if (trace)
        $display("cycle %0d: engine %0d link %0d sent VC%0d header %h (header at cycle %0d)",
                 cycle, e, link, vc, beats[0], header_cycle);
      if (beats[0][63:56] == MARK_PACKET) begin
        record_t r;
        id = int'(beats[0][55:32]);
        if (records.exists(id))
          fail($sformatf("bench: packet id %0d reused", id));
        r.src_end = end_of(e, link);
        r.src_vc = vc;
        r.beats = beats;
        r.header_cycle = header_cycle;
        r.pending = 0;
        r.dest = '0;
        r.dest_vc = '0;
        r.touches = '0;
        r.at_risk = 0;
        r.risk_limited = 0;
        records[id] = r;
      end
      model_packet(e, link, vc, beats, '1, id);
      // Read the record only for a marked packet. Some simulators evaluate
      // both sides of the && and add an entry for id 0 on the read.
      if (id > 0) begin
        if (records[id].pending == 0)
          records.delete(id);
      end
    endfunction

    // A neighbour has received a whole packet from engine e on output o
    static function void packet_received(int e, int o, int vc, beats_t beats, longint header_cycle);
      logic [63:0] header;
      int id;
      bit known;
      bit expected;
      header = beats[0];
      add_arrivals();
      if (trace)
        $display("cycle %0d: engine %0d output %0d took VC%0d header %h (header at cycle %0d)",
                 cycle, e, o, vc, header, header_cycle);
      packets_out[e]++;
      delivered[e][o]++;
      delivered_total++;
      id = int'(header[55:32]);
      known = header[63:56] == MARK_PACKET && records.exists(id);
      // Read the record only once it is known to exist, since some
      // simulators add an entry on a read behind a false &&
      expected = 0;
      if (known)
        expected = records[id].dest[e][o];
      if (vc != 2 && header[1:0] != TYPE_ACCUMULATE && expected) begin
        take_record(e, o, vc, beats, header_cycle, id);
        return;
      end
      if (take_sum(e, o, vc, beats))
        return;
      if (known)
        fail($sformatf("engine %0d output %0d: packet %0d (header %h) arrived on an output it does not go to",
                       e, o, id, header));
      else
        fail($sformatf("engine %0d output %0d: unexpected packet on VC%0d, header %h beat1 %h",
                       e, o, vc, header, beats[1]));
    endfunction

    static function void take_record(int e, int o, int vc, beats_t beats, longint header_cycle, int id);
      record_t r;
      int latency;
      r = records[id];
      while (order_q[e][o][r.src_end][r.src_vc].size() > 0 && order_q[e][o][r.src_end][r.src_vc].at(0) != id) begin
        int skipped;
        skipped = order_q[e][o][r.src_end][r.src_vc].at(0);
        if (!records[skipped].at_risk) begin
          fail($sformatf("engine %0d output %0d: packet %0d overtook packet %0d from end %0d VC%0d",
                         e, o, id, skipped, r.src_end, r.src_vc));
          break;
        end
        lose_destination(skipped, e, o);
      end
      remove_from_order(e, o, r.src_end, r.src_vc, id);
      r = records[id];
      if (vc != r.dest_vc[e][o])
        fail($sformatf("engine %0d output %0d: packet %0d on VC%0d, expected VC%0d", e, o, id, vc, r.dest_vc[e][o]));
      for (int k = 0; k < 4; k++)
        if (beats[k] !== r.beats[k])
          fail($sformatf("engine %0d output %0d: packet %0d beat %0d is %h, expected %h",
                         e, o, id, k, beats[k], r.beats[k]));
      crossed[r.src_end / LINKS][e]++;
      latency = int'(header_cycle - r.header_cycle) - 1;
      latency_last = latency;
      if (latency > latency_worst)
        latency_worst = latency;
      r.dest[e][o] = 0;
      r.pending--;
      if (r.pending == 0)
        records.delete(id);
      else
        records[id] = r;
    endfunction

    // Give up one destination of a packet that may have been lost
    static function void lose_destination(int id, int e, int o);
      record_t r;
      r = records[id];
      if (trace)
        $display("cycle %0d: engine %0d output %0d gives up packet %0d (header %h)", cycle, e, o, id, r.beats[0]);
      if (r.risk_limited) begin
        if (loss_allowance[e][o] == 0)
          fail($sformatf("engine %0d output %0d: packet %0d lost, more than the link closes explain", e, o, id));
        else
          loss_allowance[e][o]--;
      end
      lost_packets++;
      lost_at[e][o]++;
      remove_from_order(e, o, r.src_end, r.src_vc, id);
      r.dest[e][o] = 0;
      r.pending--;
      if (r.pending == 0)
        records.delete(id);
      else
        records[id] = r;
    endfunction

    static function bit take_sum(int e, int o, int vc, beats_t beats);
      for (int s = 0; s < sums[e][o].size(); s++)
        if (sums[e][o].at(s).vc == vc && ((beats ^ sums[e][o].at(s).beats) & sums[e][o].at(s).mask) == '0) begin
          sum_t found;
          found = sums[e][o].at(s);
          sums[e][o].remove(s);
          free_row(found);
          return 1;
        end
      return 0;
    endfunction

    static function void free_row(sum_t found);
      if (found.row_engine >= 0) begin
        rows[found.row_engine][found.row_partition][found.row_lane][found.row_counter] = '{default: 0};
        key_busy[found.row_engine][found.row_partition][found.row_lane][found.row_counter] = 0;
      end
    endfunction

    // Give up a sum that a close on output o may have lost. Its row was read out, so it is free.
    static function void lose_sum(int e, int o, sum_t found);
      if (trace)
        $display("cycle %0d: engine %0d output %0d gives up a sum (header %h)", cycle, e, o, found.beats[0]);
      if (loss_allowance[e][o] == 0)
        fail($sformatf("engine %0d output %0d: sum lost, more than the link closes explain (header %h)",
                       e, o, found.beats[0]));
      else
        loss_allowance[e][o]--;
      lost_packets++;
      lost_at[e][o]++;
      free_row(found);
    endfunction

    // The link of output o closed. Reads already started are lost with the packet on the wire. A
    // read reaches the pins 8 cycles after its grant, the egress starts one every 4 cycles and sees
    // the close up to 3 cycles late, so up to 3 packets that never showed a beat may be lost. An
    // egress that held no VC0 or VC1 credit and had nothing on the wire can have started no read.
    static function void output_closed(int e, int o, bit reads_possible);
      if (!reads_possible)
        return;
      loss_allowance[e][o] += 3;
      foreach (records[id])
        if (records[id].dest[e][o] && !records[id].at_risk) begin
          records[id].at_risk = 1;
          records[id].risk_limited = 1;
        end
      for (int s = 0; s < sums[e][o].size(); s++)
        if (!sums[e][o].at(s).at_risk) begin
          sum_t s_item;
          s_item = sums[e][o].at(s);
          s_item.at_risk = 1;
          s_item.risk_limited = 1;
          sums[e][o].put(s, s_item);
        end
    endfunction

    // A packet was cut off on output o while its link was closed
    static function void output_cut(int e, int o, logic [63:0] header);
      int id;
      id = int'(header[55:32]);
      if (header[63:56] == MARK_PACKET && records.exists(id)) begin
        if (records[id].dest[e][o]) begin
          loss_allowance[e][o]++;
          lose_destination(id, e, o);
        end
      end
    endfunction

    // Expected deliveries still outstanding, possibly lost ones aside
    static function int outstanding();
      int count;
      add_arrivals();
      count = arrivals.size();
      foreach (records[id])
        if (!records[id].at_risk)
          count += records[id].pending;
      for (int e = 0; e < ENGINES; e++)
        for (int o = 0; o < LINKS; o++)
          for (int s = 0; s < sums[e][o].size(); s++)
            if (!sums[e][o].at(s).at_risk)
              count++;
      return count;
    endfunction

    // Expected deliveries still outstanding, possibly lost ones included
    static function int outstanding_all();
      int count;
      add_arrivals();
      count = arrivals.size();
      foreach (records[id])
        count += records[id].pending;
      for (int e = 0; e < ENGINES; e++)
        for (int o = 0; o < LINKS; o++)
          count += sums[e][o].size();
      return count;
    endfunction

    // Drop every expectation on output o, once a test has reported their loss itself. The
    // counters of lost sums stay busy, because the engine's rows may still hold a count.
    static function void forget_output(int e, int o);
      int keys[$];
      foreach (records[id])
        if (records[id].dest[e][o])
          keys.push_back(id);
      foreach (keys[k]) begin
        record_t r;
        r = records[keys[k]];
        remove_from_order(e, o, r.src_end, r.src_vc, keys[k]);
        r.dest[e][o] = 0;
        r.pending--;
        if (r.pending == 0)
          records.delete(keys[k]);
        else
          records[keys[k]] = r;
      end
      sums[e][o].clear();
    endfunction

    // Report what never arrived and give up the possibly lost packets
    static function void settle(string where);
      int keys[$];
      int shown;
      add_arrivals();
      shown = 0;
      foreach (records[id])
        keys.push_back(id);
      foreach (keys[k]) begin
        record_t r;
        r = records[keys[k]];
        for (int e = 0; e < ENGINES; e++)
          for (int o = 0; o < LINKS; o++)
            if (r.dest[e][o]) begin
              if (r.at_risk)
                lose_destination(keys[k], e, o);
              else begin
                if (shown < 8)
                  fail($sformatf("%s: packet %0d from end %0d VC%0d never reached engine %0d output %0d (header %h)",
                                 where, keys[k], r.src_end, r.src_vc, e, o, r.beats[0]));
                else
                  errors++;
                shown++;
                lose_destination(keys[k], e, o);
              end
              if (!records.exists(keys[k]))
                break;
              r = records[keys[k]];
            end
      end
      for (int e = 0; e < ENGINES; e++)
        for (int o = 0; o < LINKS; o++) begin
          for (int s = 0; s < sums[e][o].size(); s++)
            if (!sums[e][o].at(s).at_risk)
              fail($sformatf("%s: sum never left engine %0d output %0d (header %h beat1 %h)",
                             where, e, o, sums[e][o].at(s).beats[0], sums[e][o].at(s).beats[1]));
            else if (sums[e][o].at(s).risk_limited)
              lose_sum(e, o, sums[e][o].at(s));
          sums[e][o].clear();
        end
    endfunction

    // Packet makers

    static function logic [63:0] packet_header(int stream, logic [1:0] kind);
      logic [63:0] header;
      header = draw64(stream);
      header[63:56] = MARK_PACKET;
      header[55:32] = 24'(next_id);
      next_id++;
      if (next_id >= (1 << 24))
        next_id = 1;
      header[1:0] = kind;
      return header;
    endfunction

    static function beats_t random_payload(int stream, logic [63:0] header);
      beats_t beats;
      beats[0] = header;
      beats[1] = draw64(stream);
      beats[2] = draw64(stream);
      beats[3] = draw64(stream);
      return beats;
    endfunction

    static function beats_t make_unicast(int stream, logic [2:0] x, logic [2:0] y, logic [2:0] z);
      logic [63:0] header;
      header = packet_header(stream, TYPE_UNICAST);
      header[4:2] = x;
      header[7:5] = y;
      header[10:8] = z;
      return random_payload(stream, header);
    endfunction

    // A unicast packet that engine e routes to output o
    static function beats_t unicast_to(int stream, int e, int o);
      logic [2:0] dest[3];
      int d;
      d = o / 2;
      for (int k = 0; k < 3; k++)
        dest[k] = (k < d) ? node[e][k] : 3'(draw(stream));
      if (o % 2 == 0)
        dest[d] = node[e][d] + 3'(draw_range(stream, 1, 4));
      else
        dest[d] = node[e][d] - 3'(draw_range(stream, 1, 3));
      return make_unicast(stream, dest[0], dest[1], dest[2]);
    endfunction

    static function beats_t make_multicast(int stream, int group);
      logic [63:0] header;
      header = packet_header(stream, TYPE_MULTICAST);
      header[14:11] = 4'(group);
      return random_payload(stream, header);
    endfunction

    static function beats_t make_contribution(int stream, int t, int p, int lane, int c,
                                                 logic [31:0] x, logic [31:0] y, logic [31:0] z);
      beats_t beats;
      beats[0] = draw64(stream);
      beats[0][63:56] = MARK_CONTRIBUTION;
      beats[0][1:0] = TYPE_ACCUMULATE;
      beats[0][14:11] = 4'(t);
      beats[0][16:15] = 2'(p);
      beats[0][18:17] = 2'(lane);
      beats[0][25:19] = 7'(c);
      beats[1] = {y, x};
      beats[2] = {draw(stream), z};
      beats[3] = draw64(stream);
      return beats;
    endfunction

    // A force component, mostly small, sometimes large enough to wrap
    static function logic [31:0] force_value(int stream);
      if (draw(stream) % 8 == 0)
        return draw(stream);
      return 32'(draw_range(stream, -70000, 70000));
    endfunction

    // Link end where a unicast header taken by engine e on in_link finally leaves, or -1
    static function int final_end(int e, int in_link, logic [63:0] header);
      int o;
      for (int hop = 0; hop < ENGINES; hop++) begin
        o = route(e, header[4:2], header[7:5], header[10:8]);
        if (o < 0)
          return -1;
        if (peer_engine[e][o] == NEIGHBOUR)
          return end_of(e, o);
        in_link = peer_link[e][o];
        e = peer_engine[e][o];
      end
      return -1;
    endfunction

    // A unicast packet from end n that leaves by end target, possibly through the peer engine
    static function bit unicast_between(int stream, int n, int target, output beats_t beats);
      for (int tries = 0; tries < 32; tries++) begin
        beats = unicast_to(stream, target / LINKS, target % LINKS);
        if (final_end(n / LINKS, n % LINKS, beats[0]) == target)
          return 1;
        next_id--;
      end
      beats = '0;
      return 0;
    endfunction

    // Next packet of a neighbour's generator on a VC, or 0 when it has none
    static function bit generate_packet(int n, int vc, output beats_t beats);
      int e;
      int link;
      int stream;
      int o;
      int choice;
      e = n / LINKS;
      link = n % LINKS;
      stream = n;
      beats = '0;
      if (gen_kind[n] == 0 || !gen_vcs[n][vc] || vc == 2)
        return 0;
      if (gen_kind[n] == 1) begin
        logic [5:0] outputs;
        outputs = gen_outputs[n][vc] & ~(6'd1 << link);
        if (outputs == 0)
          return 0;
        do
          o = draw_range(stream, 0, LINKS - 1);
        while (!outputs[o]);
        beats = unicast_to(stream, e, o);
        return 1;
      end
      if (gen_kind[n] == 4) begin
        int target;
        if (gen_targets[n][vc] == '0)
          return 0;
        do
          target = draw_range(stream, 0, ENDS - 1);
        while (!gen_targets[n][vc][target]);
        return unicast_between(stream, n, target, beats);
      end
      choice = (gen_kind[n] == 3) ? 99 : draw_range(stream, 0, 99);
      if (choice < 60) begin
        do
          o = draw_range(stream, 0, LINKS - 1);
        while (o == link);
        beats = unicast_to(stream, e, o);
      end
      else if (choice < 70) begin
        logic [2:0] x;
        logic [2:0] y;
        logic [2:0] z;
        do begin
          x = 3'(draw(stream));
          y = 3'(draw(stream));
          z = 3'(draw(stream));
        end while (route(e, x, y, z) == link);
        beats = make_unicast(stream, x, y, z);
      end
      else
        beats = make_multicast(stream, draw_range(stream, 0, GROUPS - 1));
      return 1;
    endfunction

  endclass

  // Entry points

  function automatic void fail(string message);
    bench_model::fail(message);
  endfunction

  function automatic int unsigned draw(int stream);
    return bench_model::draw(stream);
  endfunction

  function automatic int draw_range(int stream, int low, int high);
    return bench_model::draw_range(stream, low, high);
  endfunction

  function automatic void init_bench(int seed);
    bench_model::init_bench(seed);
  endfunction

  function automatic void add_arrivals();
    bench_model::add_arrivals();
  endfunction

  function automatic void config_reset(int e);
    bench_model::config_reset(e);
  endfunction

  function automatic void model_reset(int e);
    bench_model::model_reset(e);
  endfunction

  function automatic void model_reset_shared(int e);
    bench_model::model_reset_shared(e);
  endfunction

  function automatic int outstanding_all();
    return bench_model::outstanding_all();
  endfunction

  function automatic void packet_cut(int e, int link, int vc, logic [63:0] header);
    bench_model::packet_cut(e, link, vc, header);
  endfunction

  function automatic void mirror_write(int e, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bench_model::mirror_write(e, address, data, strobe);
  endfunction

  function automatic logic [31:0] mirror_read(int e, logic [11:0] address);
    return bench_model::mirror_read(e, address);
  endfunction

  function automatic int grant_of(int e, int vc);
    return bench_model::grant_of(e, vc);
  endfunction

  function automatic void packet_sent(int e, int link, int vc, beats_t beats, longint header_cycle);
    bench_model::packet_sent(e, link, vc, beats, header_cycle);
  endfunction

  function automatic void packet_received(int e, int o, int vc, beats_t beats, longint header_cycle);
    bench_model::packet_received(e, o, vc, beats, header_cycle);
  endfunction

  function automatic void output_closed(int e, int o, bit reads_possible);
    bench_model::output_closed(e, o, reads_possible);
  endfunction

  function automatic void output_cut(int e, int o, logic [63:0] header);
    bench_model::output_cut(e, o, header);
  endfunction

  function automatic int outstanding();
    return bench_model::outstanding();
  endfunction

  function automatic void forget_output(int e, int o);
    bench_model::forget_output(e, o);
  endfunction

  function automatic void settle(string where);
    bench_model::settle(where);
  endfunction

  function automatic beats_t make_unicast(int stream, logic [2:0] x, logic [2:0] y, logic [2:0] z);
    return bench_model::make_unicast(stream, x, y, z);
  endfunction

  function automatic beats_t unicast_to(int stream, int e, int o);
    return bench_model::unicast_to(stream, e, o);
  endfunction

  function automatic beats_t make_multicast(int stream, int group);
    return bench_model::make_multicast(stream, group);
  endfunction

  function automatic beats_t make_contribution(int stream, int t, int p, int lane, int c,
                                               logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return bench_model::make_contribution(stream, t, p, lane, c, x, y, z);
  endfunction

  function automatic logic [31:0] force_value(int stream);
    return bench_model::force_value(stream);
  endfunction

  function automatic bit unicast_between(int stream, int n, int target, output beats_t beats);
    return bench_model::unicast_between(stream, n, target, beats);
  endfunction

  function automatic bit generate_packet(int n, int vc, output beats_t beats);
    return bench_model::generate_packet(n, vc, beats);
  endfunction

endpackage
