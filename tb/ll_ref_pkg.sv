// =============================================================================
// ll_ref_pkg.sv    Reference model of flits, credits and ordering
// =============================================================================

`timescale 1ns/1ps

package ll_ref_pkg;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam int NUM_CLASSES = 6;
  localparam int NUM_POOLS   = 13;

  localparam int CLS_HOM = 0;
  localparam int CLS_SNP = 1;
  localparam int CLS_NDR = 2;
  localparam int CLS_DRS = 3;
  localparam int CLS_NCS = 4;
  localparam int CLS_NCB = 5;

  localparam logic [2:0] KIND_NULL   = 3'd0;
  localparam logic [2:0] KIND_HDR1   = 3'd1;
  localparam logic [2:0] KIND_HDR2   = 3'd2;
  localparam logic [2:0] KIND_DATA   = 3'd3;
  localparam logic [2:0] KIND_LLCTRL = 3'd4;

  localparam logic [3:0] LLC_INIT      = 4'd1;
  localparam logic [3:0] LLC_RETRY_REQ = 4'd2;
  localparam logic [3:0] LLC_RETRY_ACK = 4'd3;

  localparam int LANES_PER_FLIT = 7;
  localparam int LANES_PER_WORD = 8;
  localparam int MAX_OWED_WORDS = 8;

  typedef logic [255:0] flit_t;
  typedef logic [223:0] payload_t;
  typedef logic [111:0] hdr_t;
  typedef logic [255:0] word_t;

  // ---------------------------------------------------------------------------
  // Header fields and credit cost
  // ---------------------------------------------------------------------------
  function automatic bit is_data_class(int cls);
    return cls == CLS_DRS || cls == CLS_NCB;
  endfunction

  function automatic int hdr_class(hdr_t hdr);
    return int'(hdr[2:0]);
  endfunction

  function automatic int hdr_vn(hdr_t hdr);
    return int'(hdr[3]);
  endfunction

  function automatic logic [45:0] hdr_addr(hdr_t hdr);
    return hdr[51:6];
  endfunction

  function automatic int pool_code(int cls, int vn);
    return 1 + 2 * cls + vn;
  endfunction

  function automatic int pool_class(int pool);
    return (pool - 1) / 2;
  endfunction

  function automatic int pool_vn(int pool);
    return (pool - 1) % 2;
  endfunction

  // one receive-buffer entry for the header flit, one per data word
  function automatic int flit_cost(int cls, int headers);
    return 1 + (is_data_class(cls) ? headers : 0);
  endfunction

  // queue of a received header: 0 VNA, 1 VN0 dedicated, 2 VN1 dedicated
  function automatic int pool_group(int pool);
    return pool == 0 ? 0 : 1 + pool_vn(pool);
  endfunction

  // ---------------------------------------------------------------------------
  // Message identity and data
  // ---------------------------------------------------------------------------
  // The identifier sits in header bits [111:80]; the data word is a hash of it.
  function automatic int hdr_id(hdr_t hdr);
    return int'(hdr[111:80]);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic word_t data_of(int id);
    word_t word;
    for (int lane = 0; lane < LANES_PER_WORD; lane++) begin
      word[32*lane +: 32] = mix32(32'(id) * 8 + 32'(lane) + 32'h5A5A_0000);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-16 (0x1021, init 0xFFFF, MSB first over bits [239:0])
  // ---------------------------------------------------------------------------
  logic [15:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void crc_table_build();
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      logic [15:0] crc;
      crc = 16'(byte_value) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
      crc_table[byte_value] = crc;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [15:0] crc16(logic [239:0] body);
    logic [15:0] crc;
    logic [7:0]  data_byte;
    if (!crc_table_ready) begin
      crc_table_build();
    end
    crc = 16'hFFFF;
    for (int index = 29; index >= 0; index--) begin
      data_byte = body[8*index +: 8];
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ data_byte];
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Flit fields
  // ---------------------------------------------------------------------------
  function automatic flit_t make_flit(logic [2:0] kind, logic [3:0] info, logic [1:0] ack,
                                      logic [3:0] credit_pool, logic [2:0] credit_count,
                                      payload_t payload);
    logic [239:0] body;
    body = {credit_count, credit_pool, ack, info, kind, payload};
    return {crc16(body), body};
  endfunction

  function automatic flit_t reseal(flit_t flit);
    return {crc16(flit[239:0]), flit[239:0]};
  endfunction

  function automatic bit crc_good(flit_t flit);
    return crc16(flit[239:0]) == flit[255:240];
  endfunction

  function automatic logic [2:0] flit_kind(flit_t flit);
    return flit[226:224];
  endfunction

  function automatic logic [3:0] flit_info(flit_t flit);
    return flit[230:227];
  endfunction

  function automatic int flit_ack(flit_t flit);
    return int'(flit[232:231]);
  endfunction

  function automatic int flit_credit_pool(flit_t flit);
    return int'(flit[236:233]);
  endfunction

  function automatic int flit_credit_count(flit_t flit);
    return int'(flit[239:237]);
  endfunction

  function automatic bit is_numbered(logic [2:0] kind);
    return kind == KIND_HDR1 || kind == KIND_HDR2 || kind == KIND_DATA;
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_NULL:   return "NULL";
      KIND_HDR1:   return "HDR1";
      KIND_HDR2:   return "HDR2";
      KIND_DATA:   return "DATA";
      KIND_LLCTRL: return "LLCTRL";
      default:     return "RESERVED";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // LLCTRL payload
  // ---------------------------------------------------------------------------
  function automatic payload_t llc_init(bit seen);
    payload_t payload;
    payload = '0;
    payload[3:0] = LLC_INIT;
    payload[4] = seen;
    return payload;
  endfunction

  function automatic payload_t llc_retry(logic [3:0] llc_type, logic [7:0] start,
                                         logic [7:0] expected, logic [103:0] totals);
    payload_t payload;
    payload = '0;
    payload[3:0] = llc_type;
    payload[15:8] = (llc_type == LLC_RETRY_ACK) ? start : 8'h00;
    payload[23:16] = expected;
    payload[127:24] = totals;
    return payload;
  endfunction

  function automatic logic [3:0] llc_type(flit_t flit);
    return flit[3:0];
  endfunction

  function automatic bit llc_seen(flit_t flit);
    return flit[4];
  endfunction

  function automatic logic [7:0] llc_start(flit_t flit);
    return flit[15:8];
  endfunction

  function automatic logic [7:0] llc_expected(flit_t flit);
    return flit[23:16];
  endfunction

  function automatic logic [7:0] llc_total(flit_t flit, int pool);
    return flit[24 + 8 * pool +: 8];
  endfunction

  // bits that must be zero in a well-formed LLCTRL
  function automatic bit llc_clean(flit_t flit);
    logic [3:0] code;
    code = flit[3:0];
    if (flit[239:227] != '0) begin
      return 0;
    end
    if (flit[223:128] != '0 || flit[7:5] != '0) begin
      return 0;
    end
    if (code == LLC_INIT) begin
      return flit[127:8] == '0;
    end
    if (code == LLC_RETRY_REQ) begin
      return flit[15:8] == '0 && flit[4] == 1'b0;
    end
    return flit[4] == 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Message
  // ---------------------------------------------------------------------------
  class ll_msg;
    int    id;
    hdr_t  hdr;
    word_t dat;
    int    cls;
    int    vn;
    int    pool;              // pool of the header flit that carried it
    bit    paired;            // sent in an HDR2 flit
    int    order;             // arrival order within its direction
    realtime t_sent;
    realtime t_arrive;        // last flit of the message at the receiving port

    function new(int id, hdr_t hdr);
      this.id = id;
      this.hdr = hdr;
      this.cls = hdr_class(hdr);
      this.vn = hdr_vn(hdr);
      this.dat = is_data_class(this.cls) ? data_of(id) : '0;
      this.pool = -1;
      this.paired = 0;
      this.order = -1;
      this.t_sent = 0;
      this.t_arrive = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Flit under construction
  // ---------------------------------------------------------------------------
  class flit_rec;
    logic [2:0] kind;
    logic [3:0] info;
    payload_t   payload;
    int         pool;
    int         cost;
    ll_msg      headers[$];   // messages whose header is in this flit
    ll_msg      completed[$]; // messages whose last part is in this flit
    ll_msg      touched[$];   // messages with any part in this flit
  endclass

  // ---------------------------------------------------------------------------
  // Packer: class queues, credit pools, continuous lane stream
  // ---------------------------------------------------------------------------
  class flit_packer;
    ll_msg       class_queue [int][$];   // fixed-size arrays of queues are avoided (simulator fault)
    int          credit [NUM_POOLS];
    logic [31:0] lanes [$];
    ll_msg       lane_owner [$];  // one per word still owed
    int          head_lanes_sent;
    bit          interleave;      // send header flits while words are owed
    int          pair_pct;        // chance to pair when the rule allows it
    int          header_pct;      // chance of a header flit while words are owed
    int          next_class;
    int          early_headers;   // header flits sent while words were owed
    int          max_owed;

    function new();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_queue[c] = {};
      end
      interleave = 0;
      pair_pct = 100;
      header_pct = 50;
      early_headers = 0;
      max_owed = 0;
      clear_link();
    endfunction

    function void clear_link();
      for (int p = 0; p < NUM_POOLS; p++) begin
        credit[p] = 0;
      end
      lanes.delete();
      lane_owner.delete();
      head_lanes_sent = 0;
      next_class = 0;
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        total += class_queue[c].size();
      end
      return total;
    endfunction

    function int owed_words();
      return lane_owner.size();
    endfunction

    function bit idle();
      return queued() == 0 && lanes.size() == 0;
    endfunction

    // arbiter rule: VNA first, then the head's dedicated pool; pair only within the chosen pool
    function int choose_pool(int cls, output bit pair);
      ll_msg head;
      int    single_cost;
      int    pair_cost;
      int    dedicated;
      bit    second;
      pair = 0;
      head = class_queue[cls][0];
      single_cost = flit_cost(cls, 1);
      pair_cost = flit_cost(cls, 2);
      second = class_queue[cls].size() > 1;
      if (credit[0] >= single_cost) begin
        pair = second && credit[0] >= pair_cost;
        return 0;
      end
      dedicated = pool_code(cls, head.vn);
      if (credit[dedicated] >= single_cost) begin
        pair = second && class_queue[cls][1].vn == head.vn && credit[dedicated] >= pair_cost;
        return dedicated;
      end
      return -1;
    endfunction

    function void push_word(ll_msg msg);
      for (int lane = 0; lane < LANES_PER_WORD; lane++) begin
        lanes.push_back(msg.dat[32*lane +: 32]);
      end
      lane_owner.push_back(msg);
    endfunction

    function bit try_header(int cls, flit_rec rec);
      bit    pair;
      int    pool;
      int    headers;
      int    words;
      ll_msg first;
      ll_msg second;
      if (class_queue[cls].size() == 0) begin
        return 0;
      end
      pool = choose_pool(cls, pair);
      if (pool < 0) begin
        return 0;
      end
      if (pair && $urandom_range(99) >= pair_pct) begin
        pair = 0;
      end
      headers = pair ? 2 : 1;
      words = is_data_class(cls) ? headers : 0;
      if (owed_words() + words > MAX_OWED_WORDS) begin
        return 0;
      end

      // build the header flit
      if (owed_words() > 0) begin
        early_headers++;
      end
      if (owed_words() + words > max_owed) begin
        max_owed = owed_words() + words;
      end
      first = class_queue[cls].pop_front();
      rec.kind = pair ? KIND_HDR2 : KIND_HDR1;
      rec.info = 4'(pool);
      rec.pool = pool;
      rec.cost = flit_cost(cls, headers);
      rec.payload = '0;
      rec.payload[111:0] = first.hdr;
      first.pool = pool;
      rec.headers.push_back(first);
      rec.touched.push_back(first);
      if (pair) begin
        second = class_queue[cls].pop_front();
        rec.payload[223:112] = second.hdr;
        second.pool = pool;
        first.paired = 1;
        second.paired = 1;
        rec.headers.push_back(second);
        rec.touched.push_back(second);
      end
      credit[pool] -= rec.cost;

      // data words join the lane stream; header-only messages are complete
      foreach (rec.headers[index]) begin
        if (is_data_class(cls)) begin
          push_word(rec.headers[index]);
        end else begin
          rec.completed.push_back(rec.headers[index]);
        end
      end
      return 1;
    endfunction

    function void data_flit(flit_rec rec);
      int count;
      count = lanes.size() < LANES_PER_FLIT ? lanes.size() : LANES_PER_FLIT;
      rec.kind = KIND_DATA;
      rec.info = 4'(count);
      rec.pool = -1;
      rec.cost = 0;
      rec.payload = '0;
      for (int lane = 0; lane < count; lane++) begin
        rec.payload[32*lane +: 32] = lanes.pop_front();
        if (rec.touched.size() == 0 || rec.touched[$] != lane_owner[0]) begin
          rec.touched.push_back(lane_owner[0]);
        end
        head_lanes_sent++;
        if (head_lanes_sent == LANES_PER_WORD) begin
          rec.completed.push_back(lane_owner.pop_front());
          head_lanes_sent = 0;
        end
      end
    endfunction

    // next numbered flit, or null when nothing can be sent
    function flit_rec next_flit();
      flit_rec rec;
      bit      want_header;
      rec = new();
      want_header = lanes.size() == 0 || (interleave && $urandom_range(99) < header_pct);
      if (want_header) begin
        for (int step = 0; step < NUM_CLASSES; step++) begin
          int cls;
          cls = (next_class + step) % NUM_CLASSES;
          if (try_header(cls, rec)) begin
            next_class = (cls + 1) % NUM_CLASSES;
            return rec;
          end
        end
      end
      if (lanes.size() > 0) begin
        data_flit(rec);
        return rec;
      end
      return null;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Unpacker: header flits and the lane stream back into messages
  // ---------------------------------------------------------------------------
  class rx_item;
    hdr_t  hdr;
    word_t dat;
    int    pool;
    int    flit_tag;         // receive-buffer header entry it belongs to
    int    lanes_got;
    longint arrival;         // receiver's accepted-flit count when it completed
    int    session;          // receiver's link-up count when it completed
  endclass

  class flit_unpacker;
    rx_item      owed [$];
    logic [31:0] lanes [$];
    string       errors [$];

    function void clear();
      owed.delete();
      lanes.delete();
    endfunction

    function int owed_words();
      return owed.size();
    endfunction

    function bit header_ok(hdr_t hdr, int pool, output string why);
      int cls;
      cls = hdr_class(hdr);
      if (cls >= NUM_CLASSES) begin
        why = $sformatf("class %0d", cls);
        return 0;
      end
      if (pool > 0 && (pool_class(pool) != cls || pool_vn(pool) != hdr_vn(hdr))) begin
        why = $sformatf("class %0d vn %0d in dedicated pool %0d", cls, hdr_vn(hdr), pool);
        return 0;
      end
      return 1;
    endfunction

    // returns the messages completed by this header flit
    function void put_header(logic [2:0] kind, int pool, payload_t payload, int tag,
                             ref rx_item done [$]);
      int    headers;
      string why;
      headers = kind == KIND_HDR2 ? 2 : 1;
      if (pool >= NUM_POOLS) begin
        errors.push_back($sformatf("header flit with pool code %0d", pool));
      end
      if (kind == KIND_HDR1 && payload[223:112] != '0) begin
        errors.push_back("HDR1 with a nonzero slot 1");
      end
      if (kind == KIND_HDR2 && payload[2:0] != payload[114:112]) begin
        errors.push_back($sformatf("HDR2 with classes %0d and %0d", payload[2:0], payload[114:112]));
      end
      for (int slot = 0; slot < headers; slot++) begin
        rx_item item;
        item = new();
        item.hdr = payload[112*slot +: 112];
        item.dat = '0;
        item.pool = pool;
        item.flit_tag = tag;
        item.lanes_got = 0;
        if (!header_ok(item.hdr, pool, why)) begin
          errors.push_back($sformatf("header flit: %s", why));
        end
        if (is_data_class(hdr_class(item.hdr))) begin
          owed.push_back(item);
        end else begin
          done.push_back(item);
        end
      end
      if (owed.size() > MAX_OWED_WORDS) begin
        errors.push_back($sformatf("%0d data words owed", owed.size()));
      end
    endfunction

    function void put_data(int count, payload_t payload, ref rx_item done [$]);
      if (count < 1 || count > LANES_PER_FLIT) begin
        errors.push_back($sformatf("data flit with %0d lanes", count));
        return;
      end
      if (count < LANES_PER_FLIT && (payload >> (32 * count)) != '0) begin
        errors.push_back("data flit with nonzero unused lanes");
      end
      for (int lane = 0; lane < count; lane++) begin
        if (owed.size() == 0) begin
          errors.push_back("data lane with no header owing a word");
          return;
        end
        owed[0].dat[32 * owed[0].lanes_got +: 32] = payload[32*lane +: 32];
        owed[0].lanes_got++;
        if (owed[0].lanes_got == LANES_PER_WORD) begin
          done.push_back(owed.pop_front());
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // HOM per-address order
  // ---------------------------------------------------------------------------
  class hom_order;
    int waiting [logic [45:0]][$];

    function void clear();
      waiting.delete();
    endfunction

    function void arrive(logic [45:0] addr, int id);
      waiting[addr].push_back(id);
    endfunction

    // ids ahead of this one on its address; the caller decides if they are lost
    function int depart(logic [45:0] addr, int id, ref int skipped [$]);
      int line [$];
      int position;
      skipped.delete();
      if (!waiting.exists(addr)) begin
        return 0;
      end
      line = waiting[addr];
      position = -1;
      foreach (line[index]) begin
        if (line[index] == id) begin
          position = index;
          break;
        end
      end
      if (position < 0) begin
        return 0;
      end
      for (int index = 0; index < position; index++) begin
        skipped.push_back(line[index]);
      end
      repeat (position + 1) begin
        void'(waiting[addr].pop_front());
      end
      return 1;
    endfunction
  endclass

endpackage
