// L2 slice model on the memory port, answering in order with random latency and back-pressure.
module l2_slice_model (
  input  logic         clk,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [43:0]  mem_req_addr,
  input  logic [3:0]   mem_req_tag,
  input  logic [127:0] mem_req_wdata,
  input  logic [15:0]  mem_req_wstrb,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [3:0]   mem_rsp_tag,
  output logic [127:0] mem_rsp_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  int unsigned req_stall_percent = 0;
  int unsigned rsp_stall_percent = 0;
  int unsigned latency_min = 4;
  int unsigned latency_max = 4;
  bit          checking = 0;                  // set once the first core reset has acted
  int          errors = 0;
  int          requests_checked = 0;
  int          requests_since_reset = 0;
  logic [7:0]  tags_since_reset = '0;

  // STORAGE
  logic [127:0] memory [logic [43:0]];
  logic [127:0] expected_image [logic [43:0]];
  bit           ignored [logic [43:0]];

  // bytes that another master writes between the unit's read of a word and its write of it
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  bytes;
    logic         at_read;                    // when the read is answered, else just before the write
  } foreign_t;

  foreign_t     foreign [logic [43:0]];

  typedef struct packed {
    logic [3:0]   tag;
    logic [127:0] data;
    longint       due;
    int           epoch;
    logic         marker;
    logic         write;
    logic [43:0]  addr;
  } response_t;

  typedef struct packed {
    logic [43:0] addr;
    logic        write;
    logic        any_reads;                   // reads of addr to last, any number
    logic [43:0] last;
    logic [15:0] strobe;                      // byte enables of a write
  } request_t;

  response_t responses [$];
  request_t  expected_requests [$];

  // PORT STATE
  longint cycle = 0;
  int     epoch = 0;
  bit     marker_expected = 0;
  bit     marker_outstanding = 0;
  int     outstanding = 0;
  int     ready_forced = 0;
  bit     request_stalled = 0;
  logic   stalled_write = 0;
  logic [43:0]  stalled_addr = '0;
  logic [3:0]   stalled_tag = '0;
  logic [127:0] stalled_wdata = '0;
  logic [15:0]  stalled_wstrb = '0;
  bit     response_fire = 0;
  bit     in_reset = 0;

  initial begin
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_rdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t memory: %s", $realtime, message);
  endfunction

  // BENCH CONTROL
  function automatic void write_word(logic [43:0] addr, logic [127:0] data);
    memory[addr] = data;
  endfunction

  function automatic void expect_word(logic [43:0] addr, logic [127:0] data);
    expected_image[addr] = data;
  endfunction

  function automatic void ignore_word(logic [43:0] addr);
    ignored[addr] = 1'b1;
  endfunction

  function automatic void expect_request(logic [43:0] addr, logic write, logic any_reads, logic [43:0] last,
                                        logic [15:0] strobe);
    request_t request;
    request.addr = addr;
    request.write = write;
    request.any_reads = any_reads;
    request.last = last;
    request.strobe = strobe;
    expected_requests.push_back(request);
  endfunction

  function automatic void foreign_write(logic [43:0] addr, logic [127:0] data, logic [15:0] bytes, logic at_read);
    foreign_t write;
    write.data = data;
    write.bytes = bytes;
    write.at_read = at_read;
    foreign[addr] = write;
  endfunction

  function automatic logic [127:0] merge_bytes(logic [127:0] old, logic [127:0] data, logic [15:0] bytes);
    logic [127:0] merged = old;
    for (int i = 0; i < 16; i++) begin
      if (bytes[i] === 1'b1) merged[8 * i +: 8] = data[8 * i +: 8];
    end
    return merged;
  endfunction

  function automatic logic [127:0] word_at(logic [43:0] addr);
    if (!memory.exists(addr)) return '0;
    return memory[addr];
  endfunction

  // A missing key is tested apart, because the simulator may evaluate both sides of && and an
  // associative array read of a missing key adds it.
  function automatic bit foreign_due(logic [43:0] addr, logic at_read);
    if (!foreign.exists(addr)) return 0;
    return foreign[addr].at_read == at_read;
  endfunction

  function automatic void apply_foreign(logic [43:0] addr);
    memory[addr] = merge_bytes(word_at(addr), foreign[addr].data, foreign[addr].bytes);
    foreign.delete(addr);
  endfunction

  // The unit must have sent at least this many requests since the last core reset.
  function automatic void expect_requests_since_reset(int count);
    if (requests_since_reset < count) begin
      fail($sformatf("%0d requests since the core reset, expected at least %0d", requests_since_reset, count));
    end else begin
      $display("%0d requests since the core reset, with tags %b", requests_since_reset, tags_since_reset);
    end
  endfunction

  function automatic int pending_requests();
    int count = 0;
    foreach (expected_requests[i]) begin
      if (!expected_requests[i].any_reads) count++;
    end
    return count;
  endfunction

  function automatic void check_image();
    logic [127:0] want;
    foreach (memory[addr]) begin
      if (!ignored.exists(addr)) begin
        want = expected_image.exists(addr) ? expected_image[addr] : '0;
        if (memory[addr] !== want) begin
          fail($sformatf("word 0x%011h is %032h, expected %032h", addr, memory[addr], want));
        end
      end
    end
    foreach (expected_image[addr]) begin
      if (!memory.exists(addr) && expected_image[addr] != '0) begin
        fail($sformatf("word 0x%011h was never written, expected %032h", addr, expected_image[addr]));
      end
    end
    foreach (foreign[addr]) begin
      fail($sformatf("the other master's write of word 0x%011h was never applied, because the unit did not %s it",
                     addr, foreign[addr].at_read ? "read" : "write"));
    end
    foreign.delete();
    expected_image.delete();
    ignored.delete();
  endfunction

  // The core reset has acted: old responses still come back, and the marker must lead.
  function automatic void core_reset_acted();
    epoch++;
    marker_expected = 1'b1;
    marker_outstanding = 1'b0;
    outstanding = 0;
    requests_since_reset = 0;
    tags_since_reset = '0;
    expected_requests.delete();
    request_stalled = 1'b0;
    in_reset = 1'b1;
    checking = 1'b1;
  endfunction

  function automatic void core_reset_released();
    in_reset = 1'b0;
    ready_forced = 4;
  endfunction

  function automatic void core_reset_asserted();
    in_reset = 1'b1;
  endfunction

  // REQUEST CHECKS
  function automatic void match_request(logic write, logic [43:0] addr);
    request_t head;
    while (expected_requests.size() > 0) begin
      head = expected_requests[0];
      if (head.any_reads) begin
        if (!write && addr >= head.addr && addr <= head.last) return;
        void'(expected_requests.pop_front());
      end else begin
        if (head.write !== write || head.addr !== addr) begin
          fail($sformatf("%s of word 0x%011h, expected %s of word 0x%011h", write ? "write" : "read", addr,
                         head.write ? "write" : "read", head.addr));
        end else if (write && mem_req_wstrb !== head.strobe) begin
          fail($sformatf("write of word 0x%011h enables bytes %04h, expected %04h", addr, mem_req_wstrb,
                         head.strobe));
        end
        void'(expected_requests.pop_front());
        return;
      end
    end
    fail($sformatf("unexpected %s of word 0x%011h", write ? "write" : "read", addr));
  endfunction

  function automatic void accept_request();
    response_t response;
    response.tag = mem_req_tag;
    response.epoch = epoch;
    response.marker = 1'b0;
    response.due = cycle + latency_min + $urandom_range(latency_max - latency_min);
    response.data = '0;
    response.write = mem_req_write;
    response.addr = mem_req_addr;

    if (mem_req_write && $isunknown(mem_req_wstrb)) begin
      fail($sformatf("write of word 0x%011h with unknown byte enables %04h", mem_req_addr, mem_req_wstrb));
    end
    if (!mem_req_write && mem_req_wstrb !== '0) begin
      fail($sformatf("read of word 0x%011h with byte enables %04h", mem_req_addr, mem_req_wstrb));
    end

    if (marker_expected) begin
      if (mem_req_write !== 1'b0 || mem_req_addr !== '0 || mem_req_tag !== 4'd15) begin
        fail($sformatf("first request after a core reset is %s 0x%011h tag %0d, not the marker",
                       mem_req_write ? "write" : "read", mem_req_addr, mem_req_tag));
      end
      marker_expected = 1'b0;
      marker_outstanding = 1'b1;
      response.marker = 1'b1;
    end else begin
      if (marker_outstanding) fail("request sent before the marker's response");
      if (mem_req_tag > 4'd7) fail($sformatf("request tag %0d", mem_req_tag));
      if (outstanding >= 8) fail("more than eight requests outstanding");
      outstanding++;
      requests_checked++;
      requests_since_reset++;
      tags_since_reset[mem_req_tag[2:0]] = 1'b1;
      match_request(mem_req_write, mem_req_addr);
    end

    if (mem_req_write) begin
      if (foreign_due(mem_req_addr, 1'b0)) apply_foreign(mem_req_addr);
      memory[mem_req_addr] = merge_bytes(word_at(mem_req_addr), mem_req_wdata, mem_req_wstrb);
    end else if (memory.exists(mem_req_addr)) begin
      response.data = memory[mem_req_addr];
    end
    responses.push_back(response);
  endfunction

  // PORT
  always @(negedge clk) begin
    cycle++;

    // response handed over at the last rising edge
    if (response_fire) begin
      void'(responses.pop_front());
      mem_rsp_valid = 1'b0;
      response_fire = 1'b0;
    end

    // request side
    if (checking && !in_reset && request_stalled) begin
      if (mem_req_valid !== 1'b1 || mem_req_write !== stalled_write || mem_req_addr !== stalled_addr ||
          mem_req_tag !== stalled_tag || mem_req_wstrb !== stalled_wstrb ||
          (stalled_write && mem_req_wdata !== stalled_wdata)) begin
        fail("request changed or withdrawn while stalled");
      end
    end
    mem_req_ready = ready_forced > 0 || $urandom_range(99) >= req_stall_percent;
    if (ready_forced > 0) ready_forced--;
    request_stalled = 1'b0;
    if (checking && mem_req_valid === 1'b1) begin
      if ($isunknown({mem_req_write, mem_req_addr, mem_req_tag})) fail("request fields unknown");
      if (mem_req_ready) begin
        accept_request();
      end else begin
        request_stalled = 1'b1;
        stalled_write = mem_req_write;
        stalled_addr = mem_req_addr;
        stalled_tag = mem_req_tag;
        stalled_wdata = mem_req_wdata;
        stalled_wstrb = mem_req_wstrb;
      end
    end

    // response side
    if (!mem_rsp_valid && responses.size() > 0 && responses[0].due <= cycle &&
        $urandom_range(99) >= rsp_stall_percent) begin
      mem_rsp_valid = 1'b1;
      mem_rsp_tag = responses[0].tag;
      mem_rsp_rdata = responses[0].data;
    end
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
      response_fire = 1'b1;

      // After two resets in one round trip the older marker's answer comes first, and the
      // unit may resume on it, because every later answer is its own or carries tag 15.
      if (responses[0].marker && !marker_expected) marker_outstanding = 1'b0;
      if (responses[0].epoch == epoch && !responses[0].marker && outstanding > 0) outstanding--;

      // the other master writes once the unit has its copy of the word
      if (responses[0].epoch == epoch && !responses[0].marker && !responses[0].write &&
          foreign_due(responses[0].addr, 1'b1)) begin
        apply_foreign(responses[0].addr);
      end
    end
  end

endmodule
