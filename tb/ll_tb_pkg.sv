// =============================================================================
// ll_tb_pkg.sv    Link partner, channel, scoreboard and fabric models
// =============================================================================

`timescale 1ns/1ps

package ll_tb_pkg;

  import ll_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int    error_count = 0;
  int    error_limit = 20;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("%t ERROR %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // One flit slot on a wire
  // ---------------------------------------------------------------------------
  class wire_slot;
    bit      vld;
    flit_t   flit;
    flit_rec rec;             // sender's record of a numbered flit
    bit      corrupted;

    function new(bit vld = 0, flit_t flit = '0, flit_rec rec = null);
      this.vld = vld;
      this.flit = flit;
      this.rec = rec;
      this.corrupted = 0;
    endfunction
  endclass

  function automatic wire_slot make_slot(bit vld = 0, flit_t flit = '0, flit_rec rec = null);
    wire_slot slot;
    slot = new(vld, flit, rec);
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel: fixed delay in link cycles and error injection
  // ---------------------------------------------------------------------------
  localparam int HIT_NULL     = 1;
  localparam int HIT_NUMBERED = 2;
  localparam int HIT_INIT     = 4;
  localparam int HIT_REQ      = 8;
  localparam int HIT_ACK      = 16;
  localparam int HIT_ANY      = 31;

  localparam int BREAK_BIT      = 0;
  localparam int BREAK_KIND     = 1;
  localparam int BREAK_LLC_TYPE = 2;

  class channel;
    string    name;
    int       delay;
    wire_slot line [$];

    // error injection
    int       random_ppm;     // random corruption of any flit, per million
    int       random_mask;
    int       target_mask;    // corrupt the next flits of these kinds
    int       target_count;
    int       target_mode;
    int       injected [string];
    int       injected_total;

    function new(string name, int delay);
      this.name = name;
      this.delay = delay;
      random_ppm = 0;
      random_mask = HIT_ANY;
      target_mask = 0;
      target_count = 0;
      target_mode = BREAK_BIT;
      injected_total = 0;
    endfunction

    function void flush();
      line.delete();
    endfunction

    static function int hit_of(flit_t flit);
      logic [2:0] kind;
      kind = flit_kind(flit);
      if (kind == KIND_NULL) begin
        return HIT_NULL;
      end
      if (is_numbered(kind)) begin
        return HIT_NUMBERED;
      end
      if (kind == KIND_LLCTRL) begin
        case (llc_type(flit))
          LLC_INIT:      return HIT_INIT;
          LLC_RETRY_REQ: return HIT_REQ;
          LLC_RETRY_ACK: return HIT_ACK;
          default:       return 0;
        endcase
      end
      return 0;
    endfunction

    static function string hit_name(int hit);
      case (hit)
        HIT_NULL:     return "NULL";
        HIT_NUMBERED: return "numbered";
        HIT_INIT:     return "INIT";
        HIT_REQ:      return "RETRY_REQ";
        HIT_ACK:      return "RETRY_ACK";
        default:      return "other";
      endcase
    endfunction

    function void corrupt(wire_slot slot, int mode);
      int    hit;
      int    position;
      string key;
      hit = hit_of(slot.flit);
      case (mode)
        BREAK_KIND: begin
          slot.flit[226:224] = 3'(5 + $urandom_range(2));
          slot.flit = reseal(slot.flit);
        end
        BREAK_LLC_TYPE: begin
          slot.flit[226:224] = KIND_LLCTRL;
          slot.flit[3:0] = 4'(4 + $urandom_range(11));
          slot.flit[239:227] = '0;
          slot.flit = reseal(slot.flit);
        end
        default: begin
          position = $urandom_range(255);
          slot.flit[position] = !slot.flit[position];
        end
      endcase
      slot.corrupted = 1;
      key = hit_name(hit);
      if (!injected.exists(key)) begin
        injected[key] = 0;
      end
      injected[key]++;
      injected_total++;
    endfunction

    function wire_slot pass(wire_slot slot_in);
      wire_slot slot_out;
      int       hit;
      line.push_back(slot_in);
      if (line.size() <= delay) begin
        return make_slot();
      end
      slot_out = line.pop_front();
      if (!slot_out.vld) begin
        return slot_out;
      end
      hit = hit_of(slot_out.flit);
      if (target_count > 0 && (hit & target_mask) != 0) begin
        target_count--;
        corrupt(slot_out, target_mode);
      end else if (random_ppm > 0 && (hit & random_mask) != 0 && $urandom_range(999999) < random_ppm) begin
        corrupt(slot_out, $urandom_range(9) == 0 ? BREAK_KIND : BREAK_BIT);
      end
      return slot_out;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Link partner: the far side's link layer
  // ---------------------------------------------------------------------------
  class drain_item;
    rx_item item;
    longint due;
  endclass

  class header_entry;
    int pool;
    int remaining;
  endclass

  class link_partner;
    string        name;

    // own receive buffer and behaviour
    int           crd_vna;
    int           crd_ded;
    int           retry_timer;
    int           max_unacked;
    bit           ack_hold;
    bit           strict_tx_rule;
    int           drain_min;
    int           drain_max;
    bit           drain_stall;
    bit           stall;           // send only NULL flits, for instance to hold a RETRY_ACK back
    bit           hold_req;        // RETRY_REQ held back, as if every copy were lost
    int           return_hold;     // pools whose credit returns are held back, one bit per pool
    bit           seen_on_restart;
    int           far_vna;         // far side's advertisement, for the credit bound
    int           far_ded;

    // link state
    bit           up;
    bit           got_init;
    bit           line_up;         // phy_link_up as seen last cycle
    longint       cycle;

    // transmit side
    flit_packer   packer;
    flit_rec      fifo [256];
    logic [7:0]   wr_ptr;
    logic [7:0]   rd_ptr;
    logic [7:0]   ack_ptr;
    longint       acked_total;     // flits acknowledged since up
    longint       ack_sent_total;  // flits this side has acknowledged since up
    int           return_pending [NUM_POOLS];
    logic [7:0]   total_sent [NUM_POOLS];
    logic [7:0]   total_rcvd [NUM_POOLS];
    int           return_next;
    bit           req_pending;
    bit           rack_pending;
    logic [7:0]   rack_start;

    // receive side
    bit           discard;
    logic [7:0]   expected;
    longint       accepted_total;
    int           dup_left;
    int           ack_pending;
    int           timer;
    flit_unpacker unpack;
    int           occupancy [NUM_POOLS];
    header_entry  entries [int];
    int           next_tag;
    drain_item    drain [$];

    // towards the owner
    ll_msg        out_packed [$];
    rx_item       out_delivered [$];
    ll_msg        out_tx_lost [$];
    rx_item       out_rx_lost [$];

    // statistics
    int           crc_errors;
    int           init_crc_errors;
    int           retry_req_sent;
    int           retry_req_rcvd;
    int           duplicates_dropped;
    int           link_ups;
    int           restarts;
    int           replayed;
    longint       payload_rcvd;
    logic [7:0]   last_req_expected;
    int           same_req_after_replay;
    int           max_ack_pending_at_req;
    bit           replay_started;

    function new(string name);
      this.name = name;
      crd_vna = 104;
      crd_ded = 2;
      retry_timer = 256;
      max_unacked = 120;
      ack_hold = 0;
      strict_tx_rule = 0;
      drain_min = 1;
      drain_max = 4;
      drain_stall = 0;
      stall = 0;
      hold_req = 0;
      return_hold = 0;
      seen_on_restart = 0;
      far_vna = -1;
      far_ded = -1;
      packer = new();
      unpack = new();
      up = 0;
      got_init = 0;
      line_up = 0;
      cycle = 0;
      crc_errors = 0;
      init_crc_errors = 0;
      retry_req_sent = 0;
      retry_req_rcvd = 0;
      duplicates_dropped = 0;
      link_ups = 0;
      restarts = 0;
      replayed = 0;
      payload_rcvd = 0;
      same_req_after_replay = 0;
      max_ack_pending_at_req = 0;
      replay_started = 0;
      last_req_expected = 0;
      clear_link();
    endfunction

    function void complain(string text);
      fail($sformatf("%s: %s", name, text));
    endfunction

    function int advert(int pool);
      return pool == 0 ? crd_vna : crd_ded;
    endfunction

    function int far_advert(int pool);
      return pool == 0 ? far_vna : far_ded;
    endfunction

    function int free_entries(int pool);
      return advert(pool) - occupancy[pool];
    endfunction

    // -------------------------------------------------------------------------
    // Link reset and bring-up
    // -------------------------------------------------------------------------
    function void clear_link();
      wr_ptr = 0;
      rd_ptr = 0;
      ack_ptr = 0;
      acked_total = 0;
      ack_sent_total = 0;
      for (int p = 0; p < NUM_POOLS; p++) begin
        return_pending[p] = 0;
        total_sent[p] = 0;
        total_rcvd[p] = 0;
        occupancy[p] = 0;
      end
      return_next = 0;
      req_pending = 0;
      rack_pending = 0;
      rack_start = 0;
      discard = 0;
      expected = 0;
      accepted_total = 0;
      dup_left = 0;
      ack_pending = 0;
      timer = 0;
      entries.delete();
      next_tag = 0;
      drain.delete();
      packer.clear_link();
      unpack.clear();
      for (int index = 0; index < 256; index++) begin
        fifo[index] = null;
      end
    endfunction

    // every message with a part in an unacknowledged flit or still in the lane stream is lost
    function void restart(bit by_init);
      int seen [int];
      for (logic [7:0] seq = ack_ptr; seq != wr_ptr; seq++) begin
        foreach (fifo[seq].touched[index]) begin
          ll_msg msg;
          msg = fifo[seq].touched[index];
          if (!seen.exists(msg.id)) begin
            seen[msg.id] = 1;
            out_tx_lost.push_back(msg);
          end
        end
      end
      foreach (packer.lane_owner[index]) begin
        if (!seen.exists(packer.lane_owner[index].id)) begin
          seen[packer.lane_owner[index].id] = 1;
          out_tx_lost.push_back(packer.lane_owner[index]);
        end
      end
      foreach (unpack.owed[index]) begin
        out_rx_lost.push_back(unpack.owed[index]);
      end
      clear_link();
      up = 0;
      got_init = by_init && seen_on_restart;
      restarts++;
    endfunction

    function void come_up();
      clear_link();
      up = 1;
      link_ups++;
      return_pending[0] = crd_vna;
      for (int p = 1; p < NUM_POOLS; p++) begin
        return_pending[p] = crd_ded;
      end
    endfunction

    function void enter_discard();
      discard = 1;
      req_pending = 1;
      timer = 0;
      replay_started = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Transmit-side bookkeeping
    // -------------------------------------------------------------------------
    function bit set_ack(logic [7:0] new_ack, string source);
      int step;
      int window;
      step = int'(8'(new_ack - ack_ptr));
      window = int'(8'(wr_ptr - ack_ptr));
      if (step > window) begin
        complain($sformatf("%s acknowledges up to %0d but only %0d..%0d are sent (%0d unacknowledged)",
                           source, new_ack, ack_ptr, wr_ptr, window));
        return 0;
      end
      for (int index = 0; index < step; index++) begin
        fifo[ack_ptr] = null;
        ack_ptr++;
      end
      acked_total += longint'(step);
      if (int'(8'(rd_ptr - ack_ptr)) > int'(8'(wr_ptr - ack_ptr))) begin
        rd_ptr = ack_ptr;
      end
      return 1;
    endfunction

    function void add_credit(int pool, int count);
      packer.credit[pool] += count;
      if (far_vna >= 0 && packer.credit[pool] > far_advert(pool)) begin
        complain($sformatf("pool %0d holds %0d credits, more than the %0d advertised",
                           pool, packer.credit[pool], far_advert(pool)));
      end
    endfunction

    function void apply_totals(flit_t flit);
      for (int p = 0; p < NUM_POOLS; p++) begin
        logic [7:0] diff;
        diff = llc_total(flit, p) - total_rcvd[p];
        if (diff >= 128) begin
          complain($sformatf("credit total of pool %0d goes back by %0d", p, 256 - int'(diff)));
        end else if (diff != 0) begin
          add_credit(p, int'(diff));
        end
        total_rcvd[p] = llc_total(flit, p);
      end
    endfunction

    function void act_control(flit_t flit);
      int ack;
      int pool;
      int count;
      ack = flit_ack(flit);
      pool = flit_credit_pool(flit);
      count = flit_credit_count(flit);
      if (ack > 0) begin
        void'(set_ack(ack_ptr + 8'(ack), "ack field"));
      end
      if (pool >= NUM_POOLS) begin
        complain($sformatf("credit return to pool code %0d", pool));
      end else if (count > 0) begin
        add_credit(pool, count);
        total_rcvd[pool] += 8'(count);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Receive
    // -------------------------------------------------------------------------
    function void release_entry(rx_item item);
      header_entry entry;
      if (is_data_class(hdr_class(item.hdr))) begin
        occupancy[item.pool]--;
        return_pending[item.pool]++;
      end
      if (entries.exists(item.flit_tag)) begin
        entry = entries[item.flit_tag];
        entry.remaining--;
        if (entry.remaining == 0) begin
          occupancy[entry.pool]--;
          return_pending[entry.pool]++;
          entries.delete(item.flit_tag);
        end
      end
    endfunction

    function void deliver(ref rx_item done [$]);
      foreach (done[index]) begin
        drain_item slot;
        longint    due;
        slot = new();
        slot.item = done[index];
        done[index].arrival = accepted_total;
        done[index].session = link_ups;
        due = cycle + longint'($urandom_range(drain_max, drain_min));
        if (drain.size() > 0 && drain[$].due > due) begin
          due = drain[$].due;
        end
        slot.due = due;
        drain.push_back(slot);
        out_delivered.push_back(done[index]);
      end
    endfunction

    function void accept(flit_t flit);
      logic [2:0] kind;
      rx_item     done [$];
      kind = flit_kind(flit);
      expected++;
      accepted_total++;
      ack_pending++;
      payload_rcvd++;
      act_control(flit);
      if (kind == KIND_DATA) begin
        unpack.put_data(int'(flit_info(flit)), flit[223:0], done);
      end else begin
        int          pool;
        int          cls;
        int          headers;
        header_entry entry;
        pool = int'(flit_info(flit));
        cls = hdr_class(flit[111:0]);
        headers = kind == KIND_HDR2 ? 2 : 1;
        if (strict_tx_rule && unpack.owed_words() > 0) begin
          complain($sformatf("header flit while %0d data words are still owed", unpack.owed_words()));
        end
        if (pool < NUM_POOLS) begin
          occupancy[pool] += flit_cost(cls, headers);
          if (occupancy[pool] > advert(pool)) begin
            complain($sformatf("pool %0d overrun: %0d entries used of %0d", pool, occupancy[pool], advert(pool)));
          end
          entry = new();
          entry.pool = pool;
          entry.remaining = headers;
          entries[next_tag] = entry;
        end
        unpack.put_header(kind, pool, flit[223:0], next_tag, done);
        next_tag++;
      end
      while (unpack.errors.size() > 0) begin
        complain(unpack.errors.pop_front());
      end
      deliver(done);
    endfunction

    function void receive(flit_t flit);
      logic [2:0] kind;
      logic [3:0] code;
      bit         bad;
      kind = flit_kind(flit);
      code = llc_type(flit);
      bad = !crc_good(flit) || kind > KIND_LLCTRL
            || (kind == KIND_LLCTRL && !(code inside {LLC_INIT, LLC_RETRY_REQ, LLC_RETRY_ACK}));

      // initialization
      if (!up) begin
        if (bad) begin
          init_crc_errors++;
          return;
        end
        if (kind == KIND_LLCTRL && code == LLC_INIT) begin
          got_init = 1;
          if (llc_seen(flit)) begin
            come_up();
          end
          return;
        end
        if (!got_init) begin
          return;
        end
        come_up();
      end

      if (bad) begin
        crc_errors++;
        enter_discard();
        return;
      end

      case (kind)
        KIND_LLCTRL: begin
          if (!llc_clean(flit)) begin
            complain($sformatf("LLCTRL type %0d with nonzero reserved bits", code));
          end
          if (code == LLC_INIT) begin
            if (!llc_seen(flit)) begin
              restart(1);
            end
          end else if (code == LLC_RETRY_REQ) begin
            retry_req_rcvd++;
            if (replay_started && llc_expected(flit) == last_req_expected) begin
              same_req_after_replay++;
            end
            last_req_expected = llc_expected(flit);
            void'(set_ack(llc_expected(flit), "RETRY_REQ"));
            apply_totals(flit);
            rd_ptr = ack_ptr;
            rack_pending = 1;
            rack_start = ack_ptr;
            replay_started = 0;
          end else begin
            logic [7:0] distance;
            void'(set_ack(llc_expected(flit), "RETRY_ACK"));
            apply_totals(flit);
            distance = expected - llc_start(flit);
            if (distance < 128) begin
              discard = 0;
              dup_left = int'(distance);
              timer = 0;
            end
          end
        end
        KIND_NULL: begin
          if (flit[223:0] != '0 || flit_info(flit) != 0) begin
            complain("NULL flit with a nonzero payload or info");
          end
          if (!discard) begin
            act_control(flit);
          end
        end
        default: begin
          if (discard) begin
            return;
          end
          // a duplicate carries fresh control fields
          if (dup_left > 0) begin
            dup_left--;
            duplicates_dropped++;
            act_control(flit);
            return;
          end
          accept(flit);
        end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Transmit
    // -------------------------------------------------------------------------
    function logic [103:0] totals();
      logic [103:0] value;
      for (int p = 0; p < NUM_POOLS; p++) begin
        value[8*p +: 8] = total_sent[p];
      end
      return value;
    endfunction

    function void pick_return(output logic [3:0] pool, output logic [2:0] count);
      pool = 0;
      count = 0;
      for (int step = 0; step < NUM_POOLS; step++) begin
        int p;
        p = (return_next + step) % NUM_POOLS;
        if (return_pending[p] > 0 && !return_hold[p]) begin
          int amount;
          amount = return_pending[p] > 7 ? 7 : return_pending[p];
          return_pending[p] -= amount;
          total_sent[p] += 8'(amount);
          pool = 4'(p);
          count = 3'(amount);
          return_next = (p + 1) % NUM_POOLS;
          return;
        end
      end
    endfunction

    function wire_slot control_flit(logic [2:0] kind, logic [3:0] info, payload_t payload, flit_rec rec);
      logic [1:0] ack;
      logic [3:0] pool;
      logic [2:0] count;
      ack = 0;
      if (!ack_hold) begin
        ack = 2'(ack_pending > 3 ? 3 : ack_pending);
        ack_pending -= int'(ack);
        ack_sent_total += longint'(ack);
      end
      pick_return(pool, count);
      return make_slot(1, make_flit(kind, info, ack, pool, count, payload), rec);
    endfunction

    function wire_slot transmit();
      flit_rec rec;
      if (stall) begin
        return up ? control_flit(KIND_NULL, 0, '0, null) : make_slot(1, make_flit(KIND_NULL, 0, 0, 0, 0, '0));
      end
      if (!up) begin
        return make_slot(1, make_flit(KIND_LLCTRL, 0, 0, 0, 0, llc_init(got_init)));
      end
      if (req_pending && !hold_req) begin
        req_pending = 0;
        if (ack_pending > max_ack_pending_at_req) begin
          max_ack_pending_at_req = ack_pending;
        end
        ack_pending = 0;
        ack_sent_total = accepted_total;
        retry_req_sent++;
        return make_slot(1, make_flit(KIND_LLCTRL, 0, 0, 0, 0, llc_retry(LLC_RETRY_REQ, 0, expected, totals())));
      end
      if (rack_pending) begin
        rack_pending = 0;
        ack_pending = 0;
        ack_sent_total = accepted_total;
        replay_started = 1;
        return make_slot(1, make_flit(KIND_LLCTRL, 0, 0, 0, 0, llc_retry(LLC_RETRY_ACK, rack_start, expected, totals())));
      end
      if (rd_ptr != wr_ptr) begin
        rec = fifo[rd_ptr];
        rd_ptr++;
        replayed++;
        return control_flit(rec.kind, rec.info, rec.payload, rec);
      end
      if (int'(8'(wr_ptr - ack_ptr)) < max_unacked) begin
        rec = packer.next_flit();
        if (rec != null) begin
          fifo[wr_ptr] = rec;
          foreach (rec.headers[index]) begin
            out_packed.push_back(rec.headers[index]);
          end
          wr_ptr++;
          rd_ptr++;
            return control_flit(rec.kind, rec.info, rec.payload, rec);
        end
      end
      return control_flit(KIND_NULL, 0, '0, null);
    endfunction

    // -------------------------------------------------------------------------
    // One link cycle
    // -------------------------------------------------------------------------
    function wire_slot step(bit link_up, wire_slot slot_in);
      cycle++;
      if (!link_up) begin
        if (line_up && !up) begin
          got_init = 0;
        end
        line_up = 0;
        return make_slot();
      end
      if (!line_up) begin
        line_up = 1;
        if (up) begin
          enter_discard();
        end
      end

      if (slot_in != null && slot_in.vld) begin
        receive(slot_in.flit);
      end

      // receive buffer drain
      while (!drain_stall && drain.size() > 0 && drain[0].due <= cycle) begin
        drain_item slot;
        slot = drain.pop_front();
        if (up) begin
          release_entry(slot.item);
        end
      end

      // retry timer
      if (up && discard) begin
        timer++;
        if (timer >= retry_timer) begin
          req_pending = 1;
          timer = 0;
        end
      end
      return transmit();
    endfunction

    // -------------------------------------------------------------------------
    // State for the end of a run
    // -------------------------------------------------------------------------
    function bit quiet();
      int returns;
      int used;
      returns = 0;
      used = 0;
      for (int p = 0; p < NUM_POOLS; p++) begin
        returns += return_pending[p];
        used += occupancy[p];
      end
      return up && !discard && packer.idle() && wr_ptr == ack_ptr && ack_pending == 0 && returns == 0
             && used == 0 && drain.size() == 0 && !req_pending && !rack_pending && unpack.owed_words() == 0;
    endfunction

    function bit credits_home(output string text);
      text = "";
      for (int p = 0; p < NUM_POOLS; p++) begin
        if (packer.credit[p] != far_advert(p)) begin
          text = {text, $sformatf(" pool%0d=%0d/%0d", p, packer.credit[p], far_advert(p))};
        end
      end
      return text == "";
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Receive state of the block, rebuilt from the flits it was sent
  // ---------------------------------------------------------------------------
  // Its accepted count is an upper bound for every acknowledge the block sends.
  class rx_shadow;
    bit         up;
    bit         got_init;
    bit         discard;
    bit         line_up;
    logic [7:0] expected;
    longint     accepted_total;
    int         dup_left;
    int         crc_errors;      // corrupted flits seen while listening

    function new();
      crc_errors = 0;
      line_up = 0;
      reset();
    endfunction

    function void reset();
      up = 0;
      got_init = 0;
      discard = 0;
      expected = 0;
      accepted_total = 0;
      dup_left = 0;
    endfunction

    function void link(bit link_up);
      if (link_up && !line_up && up) begin
        discard = 1;
      end
      if (!link_up && line_up && !up) begin
        got_init = 0;
      end
      line_up = link_up;
    endfunction

    function void feed(flit_t flit);
      logic [2:0] kind;
      logic [3:0] code;
      bit         bad;
      kind = flit_kind(flit);
      code = llc_type(flit);
      bad = !crc_good(flit) || kind > KIND_LLCTRL
            || (kind == KIND_LLCTRL && !(code inside {LLC_INIT, LLC_RETRY_REQ, LLC_RETRY_ACK}));
      if (bad) begin
        crc_errors++;
      end
      if (!up) begin
        if (bad) begin
          return;
        end
        if (kind == KIND_LLCTRL && code == LLC_INIT) begin
          got_init = 1;
          if (llc_seen(flit)) begin
            up = 1;
            expected = 0;
            accepted_total = 0;
          end
          return;
        end
        if (!got_init) begin
          return;
        end
        up = 1;
        expected = 0;
        accepted_total = 0;
      end
      if (bad) begin
        discard = 1;
        return;
      end
      if (kind == KIND_LLCTRL) begin
        if (code == LLC_INIT && !llc_seen(flit)) begin
          reset();
        end else if (code == LLC_RETRY_ACK) begin
          logic [7:0] distance;
          distance = expected - llc_start(flit);
          if (distance < 128) begin
            discard = 0;
            dup_left = int'(distance);
          end
        end
        return;
      end
      if (kind == KIND_NULL || discard) begin
        return;
      end
      if (dup_left > 0) begin
        dup_left--;
        return;
      end
      expected++;
      accepted_total++;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  localparam int DIR_OUT = 0;   // fabric to block to partner
  localparam int DIR_IN  = 1;   // partner to block to fabric

  class scoreboard;
    ll_msg    msgs [int];
    bit       done [int];
    bit       skipped [int];
    bit       excused [int];     // may be lost: undelivered at a core reset
    bit       tx_lost [int];     // partner discarded it on its sending side
    bit       rx_lost [int];     // partner discarded it on its receiving side
    int       out_queue [int][$];
    int       in_queue [int][$];        // key class * 3 + pool group
    hom_order in_hom;
    int       sent [2];
    int       delivered [2];
    int       next_order [2];
    int       resets_seen;       // link resets of any cause

    // Outgoing messages that the partner received but had not acknowledged when the block's link
    // layer restarted may be counted as discarded by the block as well.
    longint   ack_hist [4096];
    int       ack_session [4096];
    longint   recent_arrival [$];
    int       recent_session [$];
    longint   pending_threshold;
    int       pending_session;
    int       unacked_allowance;

    function new();
      in_hom = new();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        out_queue[c] = {};
        for (int group = 0; group < 3; group++) begin
          in_queue[c * 3 + group] = {};
        end
      end
      sent[0] = 0;
      sent[1] = 0;
      delivered[0] = 0;
      delivered[1] = 0;
      next_order[0] = 0;
      next_order[1] = 0;
      resets_seen = 0;
      pending_threshold = -1;
      pending_session = -1;
      unacked_allowance = 0;
      for (int index = 0; index < 4096; index++) begin
        ack_hist[index] = 0;
        ack_session[index] = -1;
      end
    endfunction

    function void note_ack_sent(longint cycle, int session, longint acked);
      ack_hist[int'(cycle % 4096)] = acked;
      ack_session[int'(cycle % 4096)] = session;
    endfunction

    function longint acked_at(longint cycle, int session);
      if (cycle < 0 || ack_session[int'(cycle % 4096)] != session) begin
        return 0;
      end
      return ack_hist[int'(cycle % 4096)];
    endfunction

    function void note_partner_delivery(rx_item item);
      recent_arrival.push_back(item.arrival);
      recent_session.push_back(item.session);
      while (recent_arrival.size() > 4096) begin
        void'(recent_arrival.pop_front());
        void'(recent_session.pop_front());
      end
    endfunction

    // the block's link layer is reset now; acknowledges sent before cycle - lag have reached it
    function void block_reset(longint cycle, int lag, int session);
      pending_threshold = acked_at(cycle - longint'(lag), session);
      pending_session = session;
    endfunction

    function void partner_restarting(longint cycle, int session);
      longint threshold;
      int     count;
      threshold = pending_session == session && pending_threshold >= 0 ? pending_threshold
                                                                        : acked_at(cycle - 40, session);
      count = 0;
      foreach (recent_arrival[index]) begin
        if (recent_session[index] == session && recent_arrival[index] > threshold) begin
          count++;
        end
      end
      unacked_allowance += count;
      pending_threshold = -1;
      pending_session = -1;
    endfunction

    static function int dir_of(int id);
      return (id >>> 30) & 1;
    endfunction

    function void add(ll_msg msg, int dir);
      if (msgs.exists(msg.id)) begin
        fail($sformatf("message %0h registered twice", msg.id));
        return;
      end
      msgs[msg.id] = msg;
      msg.order = next_order[dir]++;
      msg.t_sent = $realtime;
      sent[dir]++;
      if (dir == DIR_OUT) begin
        out_queue[msg.cls].push_back(msg.id);
      end else if (msg.cls == CLS_HOM) begin
        in_hom.arrive(hdr_addr(msg.hdr), msg.id);
      end else begin
        in_queue[msg.cls * 3 + pool_group(msg.pool)].push_back(msg.id);
      end
    endfunction

    // position of a message in its queue; the ones ahead of it are marked as passed over
    function int find_in(int list [$], int id, string where);
      int position;
      position = -1;
      foreach (list[index]) begin
        if (list[index] == id) begin
          position = index;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("message %0h not found in its %s list", id, where));
        return -1;
      end
      for (int index = 0; index < position; index++) begin
        skipped[list[index]] = 1;
      end
      return position;
    endfunction

    function void check(int dir, hdr_t hdr, word_t dat, string where);
      int    id;
      ll_msg msg;
      id = hdr_id(hdr);
      if (!msgs.exists(id) || dir_of(id) != dir) begin
        fail($sformatf("%s: unknown message header %h", where, hdr));
        return;
      end
      msg = msgs[id];
      if (done.exists(id)) begin
        fail($sformatf("%s: message %0h delivered twice", where, id));
        return;
      end
      if (hdr != msg.hdr) begin
        fail($sformatf("%s: message %0h header %h, sent %h", where, id, hdr, msg.hdr));
      end
      if (dat != msg.dat) begin
        fail($sformatf("%s: message %0h class %0d data %h, expected %h", where, id, msg.cls, dat, msg.dat));
      end
      if (skipped.exists(id)) begin
        fail($sformatf("%s: message %0h class %0d delivered out of order", where, id, msg.cls));
      end
      done[id] = 1;
      delivered[dir]++;
      if (dir == DIR_OUT) begin
        int position;
        position = find_in(out_queue[msg.cls], id, $sformatf("class %0d", msg.cls));

        // popped rather than sliced, since the simulator returns one element for an empty slice
        if (position >= 0) begin
          repeat (position + 1) begin
            void'(out_queue[msg.cls].pop_front());
          end
        end
      end else if (msg.cls == CLS_HOM) begin
        int ahead [$];
        if (in_hom.depart(hdr_addr(msg.hdr), id, ahead) == 0) begin
          fail($sformatf("%s: HOM message %0h missing from its address queue", where, id));
        end
        foreach (ahead[index]) begin
          skipped[ahead[index]] = 1;
        end
      end else begin
        int position;
        int group;
        group = msg.cls * 3 + pool_group(msg.pool);
        position = find_in(in_queue[group], id, $sformatf("class %0d pool %0d", msg.cls, msg.pool));
        if (position >= 0) begin
          repeat (position + 1) begin
            void'(in_queue[group].pop_front());
          end
        end
      end
    endfunction

    function void excuse_outstanding();
      foreach (msgs[id]) begin
        if (!done.exists(id)) begin
          excused[id] = 1;
        end
      end
    endfunction

    function int outstanding(int dir);
      return sent[dir] - delivered[dir];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fabric transmit source (block's fab_tx port)
  // ---------------------------------------------------------------------------
  class fabric_source;
    ll_msg class_queue [int][$];
    int    credit [NUM_CLASSES];
    int    credit_limit;
    ll_msg offer;
    int    next_class;
    bit    paused;

    function new();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_queue[c] = {};
      end
      credit_limit = 6;
      next_class = 0;
      paused = 0;
      reset();
    endfunction

    function void reset();
      if (offer != null) begin
        class_queue[offer.cls].push_front(offer);
        offer = null;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit[c] = 0;
      end
    endfunction

    function int queued();
      int total;
      total = offer != null ? 1 : 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        total += class_queue[c].size();
      end
      return total;
    endfunction

    function void choose();
      if (offer != null || paused) begin
        return;
      end
      for (int step = 0; step < NUM_CLASSES; step++) begin
        int c;
        c = (next_class + step) % NUM_CLASSES;
        if (class_queue[c].size() > 0 && credit[c] > 0) begin
          offer = class_queue[c].pop_front();
          next_class = (c + 1) % NUM_CLASSES;
          return;
        end
      end
    endfunction

    function bit credits_home();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (credit[c] != credit_limit) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fabric receive sink (block's fab_rx port)
  // ---------------------------------------------------------------------------
  class fabric_sink;
    int     depth;
    int     used [NUM_CLASSES];
    longint due [int][$];
    bit     blocked [NUM_CLASSES];
    int     ready_pct;
    int     drain_delay;

    function new();
      depth = 6;
      ready_pct = 100;
      drain_delay = 1;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        blocked[c] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        used[c] = 0;
        due[c] = {};
      end
    endfunction

    function bit empty();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (used[c] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
