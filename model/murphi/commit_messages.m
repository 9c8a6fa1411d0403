-- one line (line 0, bank 0, framing port 0), the engine on port 4, and bank 1
-- answering the engine's read command; frame LAST stands for data frame 255
const
  DATA: 2;
  SYNC: DATA;
  LAST: DATA - 1;
  WORDS: 2;
  COMMANDS: 2;
  SLICE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  PORT_DEPTH: 2;

  -- 0 as specified; 1 an arm after the settle still counts for the current
  -- superframe; 2 the next command is built once the first is armed, without
  -- waiting for its commit strobe; 3 the settle copies the armed flag into the
  -- flagged state, as the plan's sentence reads literally
  VARIANT: 0;

type
  Symbol: 0..SYNC;
  Frame: 0..LAST;
  Word: 0..WORDS - 1;
  Page: 0..1;
  Command: 0..COMMANDS;
  CommitCount: 1..DATA;
  Bank: 0..1;
  Initiator: enum { PORT0, PORT4 };
  Kind: enum { FRAME_WRITE, DESC_WRITE, PAGE_WRITE, PAGE_READ, REG_READ };
  CommitState: enum { IDLE, ARMED, FLAGGED };
  ReadState: enum { NOT_SENT, WAITING, ISSUED, DONE };

  -- value is the command whose L cut the frame, or whose build wrote the word
  Request: record
    kind: Kind;
    word: Word;
    page: Page;
    value: Command;
    frame: Frame;
    has_page: boolean;
    invert: boolean;
    flag: Command;
    late: boolean;
  end;

  SliceQueue: record
    entry: array [0..SLICE_DEPTH - 1] of Request;
    count: 0..SLICE_DEPTH;
  end;

  BankQueue: record
    entry: array [0..QUEUE_DEPTH - 1] of Request;
    count: 0..QUEUE_DEPTH;
  end;

  PortQueue: record
    entry: array [0..PORT_DEPTH - 1] of Request;
    count: 0..PORT_DEPTH;
  end;

  Response: record
    kind: Kind;
    word: Word;
    value: Command;
    late: boolean;
  end;

  ResponseQueue: record
    entry: array [0..PORT_DEPTH - 1] of Response;
    count: 0..PORT_DEPTH;
  end;

  Descriptor: record
    frame: Frame;
    value: Command;
    page: Page;
    has_page: boolean;
    invert: boolean;
    flag: Command;
  end;

  FrameBuffer: record
    frame: Frame;
    value: Command;
  end;

var
  -- symbol timer and lanes
  symbol: Symbol;
  lanes_started: boolean;
  mapping_valid: boolean;
  mapping_page: Page;

  -- framing port 0, line 0
  line_length: Command;
  line_has_page: boolean;
  line_page: Page;
  filling: Frame;
  filling_done: boolean;
  settled: boolean;
  commit_state: CommitState;
  commit_command: Command;
  commit_page: Page;
  commit_count: CommitCount;
  frames_started: 0..DATA;

  -- core wires between engine and port
  arm_valid: boolean;
  arm_command: Command;
  arm_page: Page;
  arm_count: CommitCount;
  report: Command;

  -- engine
  sent: 0..COMMANDS;
  staged: array [0..1] of Command;
  staged_count: 0..2;
  building: Command;
  reads_issued: 0..WORDS;
  words_done: 0..WORDS;
  outstanding: 0..PORT_DEPTH;
  outstanding_bank: Bank;
  pending: Command;
  pending_page: Page;
  engine_page: Page;
  engine_has_page: boolean;
  engine_version: Command;
  read_state: ReadState;

  -- initiator side: waiting requests and credits of each initiator at each slice
  port_queue: array [Bank] of array [Initiator] of PortQueue;
  credits: array [Bank] of array [Initiator] of 0..SLICE_DEPTH;

  -- crossbar slices
  slice_queue: array [Bank] of array [Initiator] of SliceQueue;
  slice_valid: array [Bank] of boolean;
  slice_request: array [Bank] of Request;
  slice_tag: array [Bank] of Initiator;
  bank_credits: array [Bank] of 0..QUEUE_DEPTH;

  -- banks: request queue in front of SRAM arbitration, responses to port 4
  bank_queue: array [Bank] of BankQueue;
  responses: array [Bank] of ResponseQueue;
  page_word: array [Page] of array [Word] of Command;
  descriptor: array [0..1] of Descriptor;
  frame_buffer: array [0..1] of FrameBuffer;

  -- checker state
  command_count: array [1..COMMANDS] of CommitCount;
  mapped: Command;
  sync_flag: Command;

function in_flight_late(): boolean;
begin
  for b: Bank do
    for i: Initiator do
      for k := 0 to PORT_DEPTH - 1 do
        if k < port_queue[b][i].count & port_queue[b][i].entry[k].late then
          return true;
        end;
      end;
      for k := 0 to SLICE_DEPTH - 1 do
        if k < slice_queue[b][i].count & slice_queue[b][i].entry[k].late then
          return true;
        end;
      end;
    end;
    if slice_valid[b] & slice_request[b].late then
      return true;
    end;
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < bank_queue[b].count & bank_queue[b].entry[k].late then
        return true;
      end;
    end;
    for k := 0 to PORT_DEPTH - 1 do
      if k < responses[b].count & responses[b].entry[k].late then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure mark_late();
begin
  for b: Bank do
    for i: Initiator do
      for k := 0 to PORT_DEPTH - 1 do
        if k < port_queue[b][i].count then
          port_queue[b][i].entry[k].late := true;
        end;
      end;
      for k := 0 to SLICE_DEPTH - 1 do
        if k < slice_queue[b][i].count then
          slice_queue[b][i].entry[k].late := true;
        end;
      end;
    end;
    if slice_valid[b] then
      slice_request[b].late := true;
    end;
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < bank_queue[b].count then
        bank_queue[b].entry[k].late := true;
      end;
    end;
    for k := 0 to PORT_DEPTH - 1 do
      if k < responses[b].count then
        responses[b].entry[k].late := true;
      end;
    end;
  end;
end;

procedure send(bank: Bank; initiator: Initiator; request: Request);
begin
  assert port_queue[bank][initiator].count < PORT_DEPTH "port request queue overflow";
  port_queue[bank][initiator].entry[port_queue[bank][initiator].count] := request;
  port_queue[bank][initiator].count := port_queue[bank][initiator].count + 1;
end;

procedure new_request(var request: Request; kind: Kind);
begin
  undefine request;
  request.kind := kind;
  request.late := false;
end;

-- frame word, then its descriptor; the descriptor of frame LAST settles the sync control
procedure write_frame();
var request: Request;
var invert: boolean;
var flag: Command;
begin
  invert := false;
  flag := 0;
  if filling = LAST then
    if commit_state = ARMED then
      invert := true;
      flag := commit_command;
      commit_state := FLAGGED;
      frames_started := 0;
    elsif VARIANT = 3 & commit_state = FLAGGED then
      commit_state := IDLE;
      undefine commit_command;
      undefine commit_page;
      undefine commit_count;
      undefine frames_started;
    end;
    settled := true;
  end;

  if line_length != 0 then
    new_request(request, FRAME_WRITE);
    request.frame := filling;
    request.value := line_length;
    send(0, PORT0, request);
  end;

  new_request(request, DESC_WRITE);
  request.frame := filling;
  request.value := line_length;
  request.page := line_page;
  request.has_page := line_has_page;
  request.invert := invert;
  request.flag := flag;
  send(0, PORT0, request);
  filling_done := true;
end;

-- a written descriptor whose symbol the lanes have yet to map
function needed(frame: Frame): boolean;
begin
  if symbol = SYNC then
    return (frame = LAST & !lanes_started) | frame = 0;
  end;
  if frame = symbol then
    return !lanes_started | symbol = LAST;
  end;
  return (symbol < LAST & frame = symbol + 1) | (symbol = LAST & frame = 0);
end;

-- the owning command's last writes may still land after its page became active
function page_in_use(page: Page; writer: Command): boolean;
begin
  if mapping_valid & mapping_page = page then
    return true;
  end;
  -- an older, rejected build's writes may still land ahead of the armed one's
  if line_has_page & line_page = page & writer > line_length then
    return true;
  end;
  if commit_state != IDLE & commit_page = page & writer > commit_command then
    return true;
  end;
  for k := 0 to 1 do
    if !isundefined(descriptor[k].frame) then
      if descriptor[k].has_page & descriptor[k].page = page & needed(descriptor[k].frame)
         & writer > descriptor[k].value then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure serve(bank: Bank; request: Request);
var response: Response;
begin
  switch request.kind
  case FRAME_WRITE:
    assert !(lanes_started & symbol < SYNC & request.frame % 2 = symbol % 2) "frame buffer written while mapped";
    frame_buffer[request.frame % 2].frame := request.frame;
    frame_buffer[request.frame % 2].value := request.value;

  case DESC_WRITE:
    assert !(symbol < SYNC & !lanes_started & request.frame % 2 = symbol % 2 & request.frame != symbol)
      "descriptor overwritten before the lanes read it";
    assert !(symbol = SYNC & !lanes_started & request.frame % 2 = LAST % 2 & request.frame != LAST)
      "descriptor of frame LAST overwritten before the sync symbol";
    if request.value != 0 then
      assert !isundefined(frame_buffer[request.frame % 2].frame)
             & frame_buffer[request.frame % 2].frame = request.frame
             "descriptor took effect before its frame";
    end;
    descriptor[request.frame % 2].frame := request.frame;
    descriptor[request.frame % 2].value := request.value;
    descriptor[request.frame % 2].page := request.page;
    descriptor[request.frame % 2].has_page := request.has_page;
    descriptor[request.frame % 2].invert := request.invert;
    descriptor[request.frame % 2].flag := request.flag;

  case PAGE_WRITE:
    assert !(mapping_valid & mapping_page = request.page) "page being mapped written";
    assert !page_in_use(request.page, request.value) "active or armed page written";
    page_word[request.page][request.word] := request.value;

  case PAGE_READ:
    undefine response;
    response.kind := PAGE_READ;
    response.word := request.word;
    response.value := page_word[request.page][request.word];
    response.late := false;
    assert responses[bank].count < PORT_DEPTH "response path overflow";
    responses[bank].entry[responses[bank].count] := response;
    responses[bank].count := responses[bank].count + 1;

  case REG_READ:
    undefine response;
    response.kind := REG_READ;
    response.late := false;
    assert responses[bank].count < PORT_DEPTH "response path overflow";
    responses[bank].entry[responses[bank].count] := response;
    responses[bank].count := responses[bank].count + 1;
  end;
end;

procedure check_page(page: Page; value: Command);
begin
  for w: Word do
    assert !isundefined(page_word[page][w]) "mapped page not written";
    assert page_word[page][w] = value "page and frame length of different commands";
  end;
end;

startstate "reset"
begin
  symbol := SYNC;
  lanes_started := true;
  mapping_valid := false;
  undefine mapping_page;

  line_length := 0;
  line_has_page := false;
  line_page := 0;
  filling := 0;
  filling_done := false;
  settled := false;
  commit_state := IDLE;
  undefine commit_command;
  undefine commit_page;
  undefine commit_count;
  undefine frames_started;

  arm_valid := false;
  undefine arm_command;
  undefine arm_page;
  undefine arm_count;
  report := 0;

  sent := 0;
  staged[0] := 0;
  staged[1] := 0;
  staged_count := 0;
  building := 0;
  undefine reads_issued;
  undefine words_done;
  outstanding := 0;
  undefine outstanding_bank;
  pending := 0;
  undefine pending_page;
  engine_page := 0;
  engine_has_page := false;
  engine_version := 0;
  read_state := NOT_SENT;

  for b: Bank do
    for i: Initiator do
      undefine port_queue[b][i];
      port_queue[b][i].count := 0;
      credits[b][i] := SLICE_DEPTH;
      undefine slice_queue[b][i];
      slice_queue[b][i].count := 0;
    end;
    slice_valid[b] := false;
    undefine slice_request[b];
    undefine slice_tag[b];
    bank_credits[b] := QUEUE_DEPTH;
    undefine bank_queue[b];
    bank_queue[b].count := 0;
    undefine responses[b];
    responses[b].count := 0;
  end;

  -- memories hold whatever scan or the last run left
  undefine page_word;
  undefine descriptor;
  undefine frame_buffer;

  undefine command_count;
  mapped := 0;
  sync_flag := 0;

  -- with L = 0, frame 0 completes as reset ends
  write_frame();
end;

-- host: bitswap or SRA commands for line 0, and one read command
ruleset count: CommitCount do
  rule "command"
    sent < COMMANDS & staged_count < 2 & (count = 1 | count = DATA)
  ==>
  begin
    sent := sent + 1;
    command_count[sent] := count;
    staged[staged_count] := sent;
    staged_count := staged_count + 1;
  end;
end;

rule "read command"
  read_state = NOT_SENT & staged_count < 2
==>
begin
  read_state := WAITING;
end;

-- engine: build the oldest staged command once its line has no uncommitted one
rule "build start"
  building = 0 & staged_count > 0 & (pending = 0 | VARIANT = 2)
==>
begin
  building := staged[0];
  reads_issued := 0;
  words_done := 0;
end;

rule "build read"
  building != 0 & engine_has_page & reads_issued < WORDS
  & (outstanding = 0 | outstanding_bank = 0)
  & outstanding + port_queue[0][PORT4].count < PORT_DEPTH
==>
var request: Request;
begin
  new_request(request, PAGE_READ);
  request.page := engine_page;
  request.word := reads_issued;
  send(0, PORT4, request);
  reads_issued := reads_issued + 1;
  outstanding := outstanding + 1;
  outstanding_bank := 0;
end;

-- a line with no committed page gets zero entries in place of the copy
rule "build zero word"
  building != 0 & !engine_has_page & words_done < WORDS
  & port_queue[0][PORT4].count < PORT_DEPTH
==>
var request: Request;
begin
  new_request(request, PAGE_WRITE);
  request.page := 1 - engine_page;
  request.word := words_done;
  request.value := building;
  send(0, PORT4, request);
  words_done := words_done + 1;
end;

ruleset verdict: boolean do
  rule "build end"
    building != 0 & words_done = WORDS
  ==>
  begin
    if verdict then
      assert !arm_valid "arm while an arm is in flight";
      arm_valid := true;
      arm_command := building;
      arm_page := 1 - engine_page;
      arm_count := command_count[building];
      pending := building;
      pending_page := 1 - engine_page;
    end;
    staged[0] := staged[1];
    staged[1] := 0;
    staged_count := staged_count - 1;
    building := 0;
    undefine reads_issued;
    undefine words_done;
  end;
end;

rule "read issue"
  read_state = WAITING & building = 0 & outstanding = 0
  & port_queue[1][PORT4].count < PORT_DEPTH
==>
var request: Request;
begin
  new_request(request, REG_READ);
  send(1, PORT4, request);
  read_state := ISSUED;
  outstanding := 1;
  outstanding_bank := 1;
end;

-- port 4 response register: every response is taken in the cycle it arrives
ruleset bank: Bank do
  rule "response"
    responses[bank].count > 0
  ==>
  var response: Response;
  var request: Request;
  begin
    response := responses[bank].entry[0];
    for k := 0 to PORT_DEPTH - 2 do
      responses[bank].entry[k] := responses[bank].entry[k + 1];
    end;
    undefine responses[bank].entry[PORT_DEPTH - 1];
    responses[bank].count := responses[bank].count - 1;

    assert outstanding > 0 & outstanding_bank = bank "response that port 4 does not expect";
    outstanding := outstanding - 1;
    if outstanding = 0 then
      undefine outstanding_bank;
    end;

    if response.kind = REG_READ then
      assert read_state = ISSUED "read response without a read command";
      read_state := DONE;
    else
      assert building != 0 "page word without a build";
      assert response.word = words_done "page words out of order";
      assert response.value = engine_version "copy read a page of another command";
      new_request(request, PAGE_WRITE);
      request.page := 1 - engine_page;
      request.word := response.word;
      request.value := building;
      send(0, PORT4, request);
      words_done := words_done + 1;
    end;
  end;
end;

rule "commit report"
  report != 0
==>
begin
  assert pending != 0 & report = pending "commit report for a command that is not pending";
  engine_page := pending_page;
  engine_has_page := true;
  engine_version := pending;
  pending := 0;
  undefine pending_page;
  report := 0;
end;

-- framing port 0
rule "arm"
  arm_valid
==>
begin
  assert commit_state = IDLE "arm for a line that holds a command";
  commit_command := arm_command;
  commit_page := arm_page;
  commit_count := arm_count;
  if VARIANT = 1 & settled & symbol != SYNC then
    commit_state := FLAGGED;
    frames_started := 0;
  else
    commit_state := ARMED;
  end;
  arm_valid := false;
  undefine arm_command;
  undefine arm_page;
  undefine arm_count;
end;

rule "frame complete"
  !filling_done & line_length != 0 & port_queue[0][PORT0].count = 0
==>
begin
  write_frame();
end;

rule "strobe"
  lanes_started
==>
var next: Symbol;
begin
  if symbol = SYNC then
    next := 0;
  else
    next := symbol + 1;
  end;

  -- framing port: close, report, start
  if next <= LAST then
    assert filling = next "closing a frame other than the symbol's";
    if !filling_done then
      write_frame();
    end;
    if commit_state = FLAGGED & frames_started = commit_count then
      assert report = 0 "commit report while one is in flight";
      report := commit_command;
      commit_state := IDLE;
      undefine commit_command;
      undefine commit_page;
      undefine commit_count;
      undefine frames_started;
    end;
    if next = LAST then
      filling := 0;
    else
      filling := next + 1;
    end;
    filling_done := false;
    if commit_state = FLAGGED then
      frames_started := frames_started + 1;
      if frames_started = commit_count then
        line_length := commit_command;
        line_page := commit_page;
        line_has_page := true;
      end;
    end;
    if line_length = 0 then
      write_frame();
    end;
  else
    settled := false;
  end;

  -- banks: lanes stop taking tones
  mapping_valid := false;
  undefine mapping_page;
  lanes_started := false;
  mark_late();
  symbol := next;
end;

-- lanes start 64 cycles after the strobe; every request that was in flight at
-- the strobe has taken effect by then
rule "lanes start"
  !lanes_started & !in_flight_late()
==>
var entry: Descriptor;
begin
  if symbol = SYNC then
    entry := descriptor[LAST % 2];
    assert !isundefined(entry.frame) & entry.frame = LAST "sync symbol without frame LAST's descriptor";
    if entry.has_page then
      check_page(entry.page, entry.value);
      mapping_valid := true;
      mapping_page := entry.page;
    end;
    if entry.invert then
      assert sync_flag = 0 "flagged sync symbol while a commit is due";
      sync_flag := entry.flag;
    end;
  else
    entry := descriptor[symbol % 2];
    assert !isundefined(entry.frame) & entry.frame = symbol "frame dropped or repeated";
    if entry.value != 0 then
      assert !isundefined(frame_buffer[symbol % 2].frame)
             & frame_buffer[symbol % 2].frame = symbol
             & frame_buffer[symbol % 2].value = entry.value "frame buffer and descriptor disagree";
    end;
    if entry.has_page then
      check_page(entry.page, entry.value);
      mapping_valid := true;
      mapping_page := entry.page;
    end;
    if entry.value != mapped then
      assert sync_flag = entry.value "commit without a flagged sync symbol";
      assert symbol = command_count[entry.value] - 1 "commit symbol not c after the flagged sync symbol";
      mapped := entry.value;
      sync_flag := 0;
    elsif sync_flag != 0 then
      assert symbol != command_count[sync_flag] - 1 "commit symbol passed without a commit";
    end;
  end;
  lanes_started := true;
end;

-- initiator to slice, with a credit in hand
ruleset bank: Bank; initiator: Initiator do
  rule "request to slice"
    port_queue[bank][initiator].count > 0 & credits[bank][initiator] > 0
  ==>
  var request: Request;
  begin
    request := port_queue[bank][initiator].entry[0];
    for k := 0 to PORT_DEPTH - 2 do
      port_queue[bank][initiator].entry[k] := port_queue[bank][initiator].entry[k + 1];
    end;
    undefine port_queue[bank][initiator].entry[PORT_DEPTH - 1];
    port_queue[bank][initiator].count := port_queue[bank][initiator].count - 1;

    credits[bank][initiator] := credits[bank][initiator] - 1;
    assert slice_queue[bank][initiator].count < SLICE_DEPTH "slice input buffer overflow";
    slice_queue[bank][initiator].entry[slice_queue[bank][initiator].count] := request;
    slice_queue[bank][initiator].count := slice_queue[bank][initiator].count + 1;
  end;

  rule "slice arbitration"
    !slice_valid[bank] & slice_queue[bank][initiator].count > 0
  ==>
  begin
    slice_request[bank] := slice_queue[bank][initiator].entry[0];
    slice_tag[bank] := initiator;
    slice_valid[bank] := true;
    for k := 0 to SLICE_DEPTH - 2 do
      slice_queue[bank][initiator].entry[k] := slice_queue[bank][initiator].entry[k + 1];
    end;
    undefine slice_queue[bank][initiator].entry[SLICE_DEPTH - 1];
    slice_queue[bank][initiator].count := slice_queue[bank][initiator].count - 1;
    credits[bank][initiator] := credits[bank][initiator] + 1;
  end;
end;

ruleset bank: Bank do
  rule "slice to bank"
    slice_valid[bank] & bank_credits[bank] > 0
  ==>
  begin
    bank_credits[bank] := bank_credits[bank] - 1;
    assert bank_queue[bank].count < QUEUE_DEPTH "bank request queue overflow";
    bank_queue[bank].entry[bank_queue[bank].count] := slice_request[bank];
    bank_queue[bank].count := bank_queue[bank].count + 1;
    slice_valid[bank] := false;
    undefine slice_request[bank];
    undefine slice_tag[bank];
  end;

  -- the head waits while a lane holds its memory, then is served in order
  rule "bank serve"
    bank_queue[bank].count > 0
  ==>
  var request: Request;
  begin
    request := bank_queue[bank].entry[0];
    for k := 0 to QUEUE_DEPTH - 2 do
      bank_queue[bank].entry[k] := bank_queue[bank].entry[k + 1];
    end;
    undefine bank_queue[bank].entry[QUEUE_DEPTH - 1];
    bank_queue[bank].count := bank_queue[bank].count - 1;
    bank_credits[bank] := bank_credits[bank] + 1;
    serve(bank, request);
  end;
end;

invariant "initiator credits conserved"
  forall b: Bank do forall i: Initiator do
    credits[b][i] + slice_queue[b][i].count = SLICE_DEPTH
  end end;

invariant "bank credits conserved"
  forall b: Bank do
    bank_credits[b] + bank_queue[b].count = QUEUE_DEPTH
  end;

invariant "armed command held until its commit report"
  pending = 0
  | (arm_valid & arm_command = pending)
  | (commit_state != IDLE & commit_command = pending)
  | report = pending;

cover "arm reaches the port after the settle, before the sync strobe"
  arm_valid & settled & symbol != SYNC;
cover "arm reaches the port before frame LAST settles"
  arm_valid & !settled & symbol = LAST - 1;
cover "commit report with c = 1"
  report != 0 & command_count[report] = 1;
cover "commit report with c = DATA"
  report != 0 & command_count[report] = DATA;
cover "second command waits for the commit"
  staged_count > 0 & pending != 0 & building = 0;
cover "both staging memories in use"
  staged_count = 2;
cover "framing port and engine queued at one slice"
  slice_queue[0][PORT0].count > 0 & slice_queue[0][PORT4].count > 0;
cover "bank request queue full"
  bank_queue[0].count = QUEUE_DEPTH;
cover "read command waits for a build"
  read_state = WAITING & building != 0;
cover "build waits for the read command's response"
  building != 0 & outstanding > 0 & outstanding_bank = 1;

liveness "every command completes and cmd_ready returns"
  sent = COMMANDS & staged_count = 0 & building = 0 & pending = 0 & read_state = DONE;
