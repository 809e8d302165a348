// Ring master and the monitor of ring_out

  localparam int RING_TIMEOUT = 200;
  localparam int RING_RESET_CYCLES = 18;
  localparam int RING_ALIGN_IDLE = 5;

  typedef struct {
    bit [7:0] data [5];
    longint ring_at;
  } ring_frame_t;

  ring_frame_t ring_frames [$];
  bit [7:0] ring_capture [5];
  int ring_capture_count;
  longint ring_capture_at;
  longint ring_in_frame_at;
  bit [7:0] ring_in_last;
  int ring_reset_cycles;
  bit ring_seen_reset;
  bit ring_quiet_check;
  longint ring_access_start;
  longint ring_access_end;
  int ring_accesses;
  longint ring_round_trip_least;
  longint ring_round_trip_most;
  int resend_value;

  task automatic ring_init();
    ring_frames.delete();
    ring_capture_count = 0;
    ring_capture_at = 0;
    ring_in_frame_at = 0;
    ring_in_last = 8'h00;
    ring_reset_cycles = 0;
    ring_seen_reset = 1'b0;
    ring_quiet_check = 1'b1;
    ring_access_start = 0;
    ring_access_end = 0;
    ring_accesses = 0;
    ring_round_trip_least = -1;
    ring_round_trip_most = -1;
  endtask

  // Print the round trips of the served accesses, from the last byte on ring_in to the
  // first on ring_out
  function automatic void ring_summary();
    $display("bench: ring: %0d accesses, round trip %0d to %0d ring cycles", ring_accesses,
             ring_round_trip_least, ring_round_trip_most);
  endfunction

  // Collect the frames that leave on ring_out; anything else must be idle. The cycle in
  // which a frame starts on ring_in is taken here too, so that both ends are timed alike.
  always @(posedge ring_clk) begin
    longint now;
    now = ring_cycle;
    if (ring_in[7] && ring_in_last == 8'h00) ring_in_frame_at = now - 1;
    ring_in_last = ring_in;
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_capture_count = 0;
      if (ring_reset_cycles >= 8) begin
        ring_seen_reset = 1'b1;
        if (ring_out !== 8'h00) begin
          fail($sformatf("ring_out is %h while the ring is in reset", ring_out));
        end
      end
    end else begin
      ring_reset_cycles = 0;
      if (ring_seen_reset) begin
        if (ring_capture_count == 0) begin
          if (ring_out[7] === 1'b1) begin
            ring_capture[0] = ring_out;
            ring_capture_count = 1;
            ring_capture_at = now - 1;
          end else if (ring_out !== 8'h00 && ring_quiet_check) begin
            fail($sformatf("ring_out carries %h outside a frame", ring_out));
          end
        end else begin
          ring_capture[ring_capture_count] = ring_out;
          ring_capture_count++;
          if (ring_capture_count == 5) begin
            ring_frame_t frame;
            frame.data = ring_capture;
            frame.ring_at = ring_capture_at;
            ring_frames.push_back(frame);
            ring_capture_count = 0;
          end
        end
      end
    end
  end

  // Drive 100 ps after the edge with a delay and a blocking write, as the core reset is
  // driven. Verilator holds the process for the delay of ring_in <= #0.1 and the
  // four-state simulator does not, so the steps after a drive began at different times.
  task automatic ring_drive(bit [7:0] value);
    @(posedge ring_clk);
    #0.1;
    ring_in = value;
  endtask

  task automatic ring_idle(int cycles);
    for (int i = 0; i < cycles; i++) ring_drive(8'h00);
  endtask

  function automatic void ring_build(bit write, int station, int address, int data,
                                     output bit [7:0] frame [5]);
    frame[0] = {1'b1, write, 2'b00, station[3:0]};
    frame[1] = address[15:8];
    frame[2] = address[7:0];
    frame[3] = write ? data[7:0] : 8'h00;
    frame[4] = 8'h00;
  endfunction

  task automatic ring_send(bit [7:0] frame [5]);
    for (int b = 0; b < 5; b++) ring_drive(frame[b]);
    ring_drive(8'h00);
  endtask

  // Look for the frame 100 ps after each edge, once the monitor has taken that edge's byte,
  // and return at the edge after the one that completed it. Looking at the edge itself
  // raced with the monitor, which both simulators happened to run second.
  task automatic ring_wait_frame(int timeout, output bit got, output ring_frame_t frame);
    got = 1'b0;
    for (int t = 0; t <= timeout; t++) begin
      if (ring_frames.size() > 0) begin
        frame = ring_frames.pop_front();
        got = 1'b1;
        if (t > 0) @(posedge ring_clk);
        return;
      end
      @(posedge ring_clk);
      #0.1;
    end
  endtask

  // Check a returned frame
  task automatic ring_check_return(bit [7:0] frame [5], ring_frame_t back, bit write, int data,
                                   bit expect_error, output int read_data);
    bit [7:0] status;
    string what;
    what = $sformatf("%s of %h", write ? "write" : "read", {frame[1], frame[2]});
    for (int b = 0; b < 3; b++) begin
      if (back.data[b] !== frame[b]) begin
        fail($sformatf("ring %s: returned byte %0d is %h, sent %h", what, b, back.data[b], frame[b]));
      end
    end
    status = {6'b000000, expect_error, 1'b1};
    if (back.data[4] !== status) begin
      fail($sformatf("ring %s: status %h, expected %h", what, back.data[4], status));
    end
    if (write && back.data[3] !== data[7:0]) begin
      fail($sformatf("ring %s: byte 3 returned %h, written %h", what, back.data[3], data[7:0]));
    end
    read_data = back.data[3];
  endtask

  // Accesses go through one master process, so the frame handling is built only once
  typedef struct {
    bit write;
    int address;
    int data;
    bit expect_error;
    bit error_allowed;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_requests_sent = 0;
  int ring_requests_done = 0;
  int ring_read_value;
  event ring_request_posted;
  event ring_request_served;

  task automatic ring_access(input bit write, input int address, input int data,
                             input bit expect_error, output int read_data);
    ring_access_allowing(write, address, data, expect_error, 1'b0, read_data);
  endtask

  // With error_allowed the status may carry the error bit, which then comes back as -1
  task automatic ring_access_allowing(input bit write, input int address, input int data,
                                      input bit expect_error, input bit error_allowed,
                                      output int read_data);
    ring_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.expect_error = expect_error;
    request.error_allowed = error_allowed;
    ticket = ring_requests_sent;
    ring_requests_sent++;
    ring_requests.push_back(request);
    -> ring_request_posted;
    while (ring_requests_done <= ticket) @(ring_request_served);
    read_data = ring_read_value;
  endtask

  // Serve one access to station 3
  task automatic ring_serve(ring_request_t request);
    bit [7:0] frame [5];
    ring_frame_t back;
    bit got;
    longint round_trip;
    ring_build(request.write, RING_STATION, request.address, request.data, frame);
    if (ring_frames.size() > 0) begin
      if (ring_quiet_check) fail("a frame came back that no access sent");
      ring_frames.delete();
    end
    ring_access_start = cycle;
    ring_send(frame);
    ring_wait_frame(RING_TIMEOUT, got, back);
    ring_access_end = cycle;
    ring_accesses++;
    ring_read_value = 0;
    if (!got) begin
      fail($sformatf("ring %s of %h: no frame came back", request.write ? "write" : "read", request.address));
      return;
    end

    // Keep the round trip
    round_trip = back.ring_at - (ring_in_frame_at + 4);
    if (ring_round_trip_least < 0 || round_trip < ring_round_trip_least) ring_round_trip_least = round_trip;
    if (round_trip > ring_round_trip_most) ring_round_trip_most = round_trip;

    if (request.error_allowed && back.data[4] == 8'h03) begin
      ring_read_value = -1;
      return;
    end
    ring_check_return(frame, back, request.write, request.data, request.expect_error, ring_read_value);
    if (request.write && !request.expect_error) note_write(request.address, request.data & 'hFF);
  endtask

  initial begin
    ring_request_t request;
    forever begin
      if (ring_requests.size() == 0) @(ring_request_posted);
      request = ring_requests[0];
      ring_serve(request);
      void'(ring_requests.pop_front());
      ring_requests_done++;
      -> ring_request_served;
    end
  end

  // After a ring reset the master re-sends a lost frame once its time-out runs out
  task automatic ring_resend(bit write, int address, int data, int expected, string what);
    bit [7:0] frame [5];
    ring_frame_t back;
    bit got;
    int value;
    ring_build(write, RING_STATION, address, data, frame);
    for (int attempt = 1; attempt <= 4; attempt++) begin
      ring_frames.delete();
      ring_send(frame);
      ring_wait_frame(RING_TIMEOUT, got, back);
      if (got && back.data[4][0]) begin
        ring_check_return(frame, back, write, data, 1'b0, value);
        $display("bench: %s served at attempt %0d, reads %h", what, attempt, value);
        resend_value = value;
        if (!write && expected >= 0 && value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
        return;
      end
      $display("bench: %s lost at attempt %0d, sent again after the time-out", what, attempt);
    end
    fail($sformatf("%s: no attempt was served", what));
  endtask

  // Check forwarding to another station
  task automatic ring_forward_check(int station);
    bit [7:0] frame [5];
    ring_frame_t back;
    bit got;
    frame[0] = {1'b1, 1'($urandom_range(1, 0)), 2'b00, station[3:0]};
    for (int b = 1; b < 5; b++) frame[b] = 8'($urandom);
    ring_send(frame);
    ring_wait_frame(16, got, back);
    if (!got) begin
      fail($sformatf("ring: the frame for station %0d was not forwarded", station));
      return;
    end
    if (back.ring_at != ring_in_frame_at + 1) begin
      fail($sformatf("ring: the frame for station %0d left after %0d ring cycles, expected 1",
                     station, back.ring_at - ring_in_frame_at));
    end
    for (int b = 0; b < 5; b++) begin
      if (back.data[b] !== frame[b]) begin
        fail($sformatf("ring: forwarded byte %0d is %h, sent %h", b, back.data[b], frame[b]));
      end
    end
  endtask
