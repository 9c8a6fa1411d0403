-- one line of framing port 0 and the engine's arm, one step per clk cycle;
-- frame LAST stands for data frame 255
const
  DATA: 2;
  SYNC: DATA;
  LAST: DATA - 1;
  COMMANDS: 2;
  SPACING: 128;
  LANES_DELAY: 64;
  XBAR_EDGES: 3;
  XBAR_WAIT: 14;
  DESC_DELAY: 2;
  STROBE_BOUND: 2 * (DATA + 1) + 1;

  -- 0 as specified; 1 the sync control is taken at the sync strobe, so an arm
  -- after frame LAST's descriptor still counts for the current superframe;
  -- 2 the settle happens when the descriptor enters the port request register,
  -- after frame 0's start has been counted
  VARIANT: 0;

type
  Symbol: 0..SYNC;
  Frame: 0..LAST;
  Page: 0..1;
  Command: 0..COMMANDS;
  CommitCount: 1..DATA;
  CommitState: enum { IDLE, ARMED, FLAGGED };
  Timer: 0..SPACING;
  Flight: 0..XBAR_EDGES + XBAR_WAIT;

  Descriptor: record
    frame: Frame;
    value: Command;
    page: Page;
    has_page: boolean;
    invert: boolean;
    flag: Command;
  end;

  Stage: record
    valid: boolean;
    entry: Descriptor;
    settle: boolean;
  end;

  Transfer: record
    valid: boolean;
    entry: Descriptor;
    remaining: Flight;
  end;

var
  -- superframe counter, common to core and banks
  symbol: Symbol;
  timer: Timer;

  -- framing port, line 0
  line_length: Command;
  line_page: Page;
  line_has_page: boolean;
  filling: Frame;
  filling_done: boolean;
  commit_state: CommitState;
  commit_command: Command;
  commit_page: Page;
  commit_count: CommitCount;
  frames_started: 0..DATA;
  sync_invert: boolean;
  sync_flag: Command;

  -- descriptor write: word request, descriptor request, crossbar
  stage: array [1..DESC_DELAY] of Stage;
  transfer: array [0..1] of Transfer;

  -- engine
  armed_next: 1..COMMANDS + 1;
  pending: Command;
  report: Command;
  strobes_waiting: 0..STROBE_BOUND;

  -- bank 0 descriptors and lanes
  descriptor: array [0..1] of Descriptor;
  lanes_timer: 0..LANES_DELAY;
  lanes_started: boolean;

  -- checker state
  settled_last_cycle: boolean;
  armed_last_cycle: boolean;
  race: enum { NO_RACE, ARM_BEFORE, SAME_CYCLE, ARM_AFTER };
  command_count: array [1..COMMANDS] of CommitCount;
  mapped: Command;
  flagged_sync: Command;

procedure settle();
begin
  if armed_last_cycle then
    race := ARM_BEFORE;
  end;
  settled_last_cycle := true;
  if commit_state = ARMED then
    commit_state := FLAGGED;
    frames_started := 0;
    sync_invert := true;
    sync_flag := commit_command;
  else
    sync_invert := false;
    sync_flag := 0;
  end;
end;

-- frame complete or closed: the descriptor follows the last word
procedure finish_frame();
begin
  assert !stage[1].valid "descriptor pipeline busy";
  stage[1].valid := true;
  stage[1].entry.frame := filling;
  stage[1].entry.value := line_length;
  stage[1].entry.page := line_page;
  stage[1].entry.has_page := line_has_page;
  stage[1].settle := filling = LAST;
  if filling = LAST & VARIANT = 0 then
    settle();
  end;
  filling_done := true;
end;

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

procedure lanes_start();
var entry: Descriptor;
begin
  if symbol = SYNC then
    entry := descriptor[LAST % 2];
    assert !isundefined(entry.frame) & entry.frame = LAST "sync symbol without frame LAST's descriptor";
    if entry.invert then
      assert flagged_sync = 0 "flagged sync symbol while a commit is due";
      flagged_sync := entry.flag;
    end;
  else
    entry := descriptor[symbol % 2];
    assert !isundefined(entry.frame) & entry.frame = symbol "frame dropped or repeated";
    if entry.value != mapped then
      assert flagged_sync = entry.value "commit without a flagged sync symbol";
      assert symbol = command_count[entry.value] - 1 "commit symbol not c after the flagged sync symbol";
      mapped := entry.value;
      flagged_sync := 0;
    elsif flagged_sync != 0 then
      assert symbol != command_count[flagged_sync] - 1 "commit symbol passed without a commit";
    end;
  end;
  lanes_started := true;
end;

startstate "reset"
begin
  symbol := SYNC;
  timer := 0;

  line_length := 0;
  line_page := 0;
  line_has_page := false;
  filling := 0;
  filling_done := false;
  commit_state := IDLE;
  undefine commit_command;
  undefine commit_page;
  undefine commit_count;
  undefine frames_started;
  undefine sync_invert;
  undefine sync_flag;

  for k := 1 to DESC_DELAY do
    undefine stage[k];
    stage[k].valid := false;
  end;
  for k := 0 to 1 do
    undefine transfer[k];
    transfer[k].valid := false;
  end;

  armed_next := 1;
  pending := 0;
  report := 0;
  strobes_waiting := 0;

  undefine descriptor;
  lanes_timer := 0;
  lanes_started := true;

  undefine command_count;
  mapped := 0;
  flagged_sync := 0;
  settled_last_cycle := false;
  armed_last_cycle := false;
  race := NO_RACE;

  -- with L = 0, frame 0 completes as reset ends
  finish_frame();
end;

-- inputs of one cycle: accepted strobe, last bit of the filling frame, engine arm
ruleset strobe: boolean; complete: boolean; arm: 0..DATA; wait: boolean do
  rule "cycle"
    (!wait | stage[DESC_DELAY].valid)
    & (!strobe | (timer = SPACING & lanes_started))
    & (!complete | (!filling_done & line_length != 0))
    & (arm = 0 | ((arm = 1 | arm = DATA) & pending = 0 & report = 0 & armed_next <= COMMANDS))
  ==>
  var next: Symbol;
  var arrived: boolean;
  var settled_before: boolean;
  begin
    settled_before := settled_last_cycle;
    settled_last_cycle := false;
    race := NO_RACE;
    -- engine takes last cycle's commit report
    if report != 0 then
      assert pending = report "commit report for a command that is not pending";
      pending := 0;
      report := 0;
      strobes_waiting := 0;
    end;

    -- bank: descriptor writes that reach the descriptor registers
    for k := 0 to 1 do
      if transfer[k].valid then
        if transfer[k].remaining = 0 then
          assert isundefined(descriptor[transfer[k].entry.frame % 2].frame)
                 | !needed(descriptor[transfer[k].entry.frame % 2].frame)
                 | descriptor[transfer[k].entry.frame % 2].frame = transfer[k].entry.frame
                 "descriptor overwritten before the lanes read it";
          descriptor[transfer[k].entry.frame % 2] := transfer[k].entry;
          undefine transfer[k];
          transfer[k].valid := false;
        else
          transfer[k].remaining := transfer[k].remaining - 1;
        end;
      end;
    end;

    -- port request register: the descriptor goes out behind the last word
    if stage[DESC_DELAY].valid then
      if stage[DESC_DELAY].settle then
        if VARIANT = 2 then
          settle();
        end;
        if VARIANT = 1 then
          stage[DESC_DELAY].entry.invert := commit_state = ARMED;
          stage[DESC_DELAY].entry.flag := commit_state = ARMED ? commit_command : 0;
        else
          stage[DESC_DELAY].entry.invert := sync_invert;
          stage[DESC_DELAY].entry.flag := sync_flag;
        end;
      else
        stage[DESC_DELAY].entry.invert := false;
        stage[DESC_DELAY].entry.flag := 0;
      end;
      arrived := false;
      for k := 0 to 1 do
        if !arrived & !transfer[k].valid then
          transfer[k].valid := true;
          transfer[k].entry := stage[DESC_DELAY].entry;
          -- slice arbitration and the bank queue add up to XBAR_WAIT cycles
          if wait then
            transfer[k].remaining := XBAR_EDGES + XBAR_WAIT - 1;
          else
            transfer[k].remaining := XBAR_EDGES - 1;
          end;
          arrived := true;
        end;
      end;
      assert arrived "descriptor writes beyond the crossbar model";
    end;
    for k := DESC_DELAY to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    undefine stage[1];
    stage[1].valid := false;

    -- framing port: last bit of the frame
    if complete & !strobe then
      finish_frame();
    end;

    if strobe then
      if symbol = SYNC then
        next := 0;
      else
        next := symbol + 1;
      end;

      if next <= LAST then
        -- close, report, start
        assert filling = next "closing a frame other than the symbol's";
        if !filling_done then
          finish_frame();
        end;
        if commit_state = FLAGGED & frames_started = commit_count then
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
          finish_frame();
        end;
      elsif VARIANT = 1 then
        settle();
      end;

      if pending != 0 then
        assert strobes_waiting < STROBE_BOUND "armed command not committed";
        strobes_waiting := strobes_waiting + 1;
      end;

      symbol := next;
      timer := 0;
      lanes_timer := 0;
      lanes_started := false;
    else
      if timer < SPACING then
        timer := timer + 1;
      end;
      if !lanes_started then
        if lanes_timer = LANES_DELAY - 1 then
          lanes_start();
        else
          lanes_timer := lanes_timer + 1;
        end;
      end;
    end;

    armed_last_cycle := arm != 0;
    if arm != 0 & settled_last_cycle then
      race := SAME_CYCLE;
    elsif arm != 0 & settled_before then
      race := ARM_AFTER;
    end;

    -- engine arm, written at the end of the cycle
    if arm != 0 then
      assert commit_state = IDLE "two writers of the commit state";
      commit_state := ARMED;
      commit_command := armed_next;
      commit_page := 1 - line_page;
      commit_count := arm;
      command_count[armed_next] := arm;
      pending := armed_next;
      armed_next := armed_next + 1;
    end;
  end;
end;

cover "arm one cycle before the settle"
  race = ARM_BEFORE;
cover "arm in the cycle of the settle"
  race = SAME_CYCLE;
cover "arm one cycle after the settle"
  race = ARM_AFTER;
cover "frame LAST closed by the strobe while armed"
  symbol = LAST & commit_state = FLAGGED & frames_started = 1 & stage[1].valid;
cover "commit report with c = 1"
  report != 0 & command_count[report] = 1;
cover "commit report with c = DATA"
  report != 0 & command_count[report] = DATA;
