package capture_writer_pkg;

  import quenda_pkg::*;
  import bench_report_pkg::*;

  // capture writer beside one north port: credits, requests and status packets
  class capture_writer;

    int port;
    int capacity;
    int held;
    int credit;
    int freed;
    int free_interval;
    bit hold_returns;
    bit hold_entries;
    bit hold_initial;

    // reset handshake
    bit in_reset;
    bit reset_status_expected;
    int reset_status_count;
    longint reset_status_cycle;
    bit initial_pending;
    bit initial_sent;

    // requests
    logic [63:0] queued [$];
    logic [63:0] raw_words [$];
    bit outstanding;
    logic [63:0] request;
    bit response_ready;
    logic [63:0] response;
    longint response_cycle;

    int entries_received;
    int entries_discarded;
    longint next_free_cycle;

    function new(int number);
      port = number;
      capacity = 1024;
      held = 0;
      credit = 0;
      freed = 0;
      free_interval = 1;
      hold_returns = 0;
      hold_entries = 0;
      hold_initial = 0;
      in_reset = 1;
      reset_status_expected = 1;
      reset_status_count = 0;
      reset_status_cycle = -1;
      initial_pending = 0;
      initial_sent = 0;
      outstanding = 0;
      response_ready = 0;
      entries_received = 0;
      entries_discarded = 0;
      next_free_cycle = 0;
    endfunction

    // reset pin low: the design drops its credit and will answer with a reset status packet
    function void reset_asserted();
      in_reset = 1;
      reset_status_expected = 1;
      initial_sent = 0;
      initial_pending = 0;
    endfunction

    function void reset_released();
      in_reset = 0;
      credit = 0;
    endfunction

    function void send_request(logic [3:0] opcode, logic [3:0] target, logic [7:0] address,
                               logic [31:0] data);
      queued.push_back({WORD_REQUEST, opcode, target, 4'h0, address, 8'h00, data});
      response_ready = 0;
    endfunction

    function void status_packet(logic [63:0] packet);
      if ($isunknown(packet)) begin
        report_error($sformatf("port %0d status packet has unknown bits: %h", port, packet));
        return;
      end
      if (in_reset)
        return;
      if (packet[63:60] == STATUS_RESET) begin
        if (packet[59:0] != '0)
          report_error($sformatf("port %0d reset status packet not zero: %h", port, packet));
        if (!reset_status_expected)
          report_error($sformatf("port %0d reset status packet without a reset", port));
        reset_status_expected = 0;
        reset_status_count++;
        reset_status_cycle = current_cycle;

        // the reset status packet cancels the request and asks for the whole free space
        outstanding = 0;
        credit = 0;
        freed = 0;
        initial_pending = 1;
        return;
      end
      if (packet[63:60] != STATUS_RESPONSE) begin
        report_error($sformatf("port %0d status packet of type %h", port, packet[63:60]));
        return;
      end
      if (!outstanding) begin
        report_error($sformatf("port %0d status packet without a request: %h", port, packet));
        return;
      end
      if (packet[59:56] != request[59:56] || packet[55:52] != request[55:52]
          || packet[47:40] != request[47:40] || packet[39:32] != 8'h00)
        report_error($sformatf("port %0d status %h does not echo request %h", port, packet,
                               request));
      if (packet[51:48] == 4'h1 && packet[31:0] != 0)
        report_error($sformatf("port %0d error status carries data: %h", port, packet));
      if (packet[51:48] == 4'h0 && request[59:56] == OPCODE_WRITE && packet[31:0] != request[31:0])
        report_error($sformatf("port %0d write status data %h, written %h", port, packet[31:0],
                               request[31:0]));
      if (packet[51:49] != 3'b000)
        report_error($sformatf("port %0d status field %h", port, packet[51:48]));
      outstanding = 0;
      response_ready = 1;
      response = packet;
      response_cycle = current_cycle;
    endfunction

    // returns 1 when the entry counts and goes to the scoreboard
    function bit drain_entry();
      if (in_reset) begin
        entries_discarded++;
        return 0;
      end
      if (credit <= 0)
        report_error($sformatf("port %0d drain entry without credit", port));
      if (held >= capacity)
        report_error($sformatf("port %0d writer buffer overflow: entry beyond its %0d entries",
                               port, capacity));
      credit--;
      held++;
      entries_received++;
      return 1;
    endfunction

    function void cycle(output bit word_valid, output logic [63:0] word);
      word_valid = 0;
      word = '0;

      // the writer frees its buffer toward memory
      if (!hold_entries && held > 0 && current_cycle >= next_free_cycle) begin
        held--;
        freed++;
        next_free_cycle = current_cycle + free_interval;
      end

      if (raw_words.size() > 0) begin
        word_valid = 1;
        word = raw_words.pop_front();
        return;
      end
      if (in_reset)
        return;
      if (initial_pending && !hold_initial) begin
        initial_pending = 0;
        initial_sent = 1;
        credit = capacity - held;
        freed = 0;
        word_valid = 1;
        word = {WORD_INITIAL_CREDIT, 44'h0, 16'(capacity - held)};
        return;
      end
      if (!initial_sent)
        return;
      if (queued.size() > 0 && !outstanding) begin
        request = queued.pop_front();
        outstanding = 1;
        response_ready = 0;
        word_valid = 1;
        word = request;
        return;
      end
      if (freed > 0 && !hold_returns) begin
        int amount;
        amount = freed > 65535 ? 65535 : freed;
        freed -= amount;
        credit += amount;
        word_valid = 1;
        word = {WORD_CREDIT_RETURN, 44'h0, 16'(amount)};
      end
    endfunction

  endclass

endpackage
