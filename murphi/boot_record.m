-- boot record, start log and the golden image's boot decision

const
  LOG_SLOTS: 3;
  -- every combination of the six marks
  LOG_PATTERNS: 64;
  -- Both false run the changes proposed in the design review (Model
  -- checking, M-3 and M-4). True restores the rule of Flash port and boot
  -- logic: OPEN UPDATE erases the log first whatever the log holds, and a
  -- log erase leaves no mark behind.
  LOG_FIRST_ALWAYS: false;
  UNMARKED_LOG_ERASE: false;

type
  slot_t: 0..LOG_SLOTS-1;
  count_t: 0..LOG_SLOTS;
  record_t: enum { RECORD_NONE, RECORD_INSTALLED, RECORD_CONFIRMED, RECORD_INVALID };
  region_t: enum { REGION_ABSENT, REGION_DAMAGED, REGION_GOOD };
  content_t: enum { WRITE_ERASED, WRITE_DAMAGED, WRITE_GOOD, WRITE_HANGING };
  area_t: enum { AREA_GOLDEN, AREA_UPGRADE, AREA_LOG, AREA_RECORD, AREA_MARKS };
  image_t: enum { IMAGE_NONE, IMAGE_GOLDEN, IMAGE_UPGRADE };
  golden_step_t: enum { STEP_DECIDE, STEP_BEGIN_ERASE, STEP_ERASE, STEP_END_ERASE,
                        STEP_START_MARK, STEP_PULSE, STEP_STAY };
  open_step_t: enum { OPEN_IDLE, OPEN_BEGIN_MARK, OPEN_ERASE_LOG, OPEN_END_MARK,
                      OPEN_ERASE_RECORD };

var
  -- flash
  boot_record: record_t;
  start_mark: array [slot_t] of boolean;
  alive_mark: array [slot_t] of boolean;
  log_erase_open: boolean;
  region: region_t;
  hangs: boolean;

  -- device and port
  powered: boolean;
  image: image_t;
  golden_step: golden_step_t;
  slot: slot_t;
  open_step: open_step_t;
  open_log_first: boolean;
  update_open: boolean;
  host_reached: boolean;
  alive_checked: boolean;

  -- ghosts
  auto_pulses: 0..2;
  last_start_automatic: boolean;
  last_start_proved: boolean;
  entitled: boolean;
  running_current: boolean;
  region_proved: boolean;

function log_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if start_mark[s] & n = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function last_proved(): boolean;
var n: count_t;
begin
  n := log_count();
  if n = 0 then
    return true;
  end;
  return alive_mark[n-1];
end;

function port_idle(): boolean;
begin
  return open_step = OPEN_IDLE;
end;

function host_can_act(): boolean;
begin
  return host_reached & port_idle();
end;

function can_mark_installed(): boolean;
begin
  return host_can_act() & update_open;
end;

function can_confirm(): boolean;
begin
  return host_can_act() & image = IMAGE_UPGRADE & boot_record = RECORD_INSTALLED &
    log_count() > 0;
end;

-- every program and erase passes here
procedure write_flash(area: area_t);
begin
  if area = AREA_GOLDEN then
    error "the golden region is never written";
  end;
end;

procedure clear_log();
begin
  for s: slot_t do
    start_mark[s] := false;
    alive_mark[s] := false;
  end;
end;

procedure reset_port();
begin
  open_step := OPEN_IDLE;
  open_log_first := false;
  update_open := false;
  host_reached := false;
  alive_checked := false;
end;

procedure configure_golden();
begin
  image := IMAGE_GOLDEN;
  golden_step := STEP_DECIDE;
  slot := 0;
  running_current := false;
  reset_port();
end;

procedure configure_upgrade(automatic: boolean);
begin
  last_start_automatic := automatic;
  last_start_proved := false;
  if automatic then
    auto_pulses := (auto_pulses = 2) ? 2 : auto_pulses + 1;
  end;

  -- an image that fails its check is replaced by the golden image at 0
  if region = REGION_GOOD then
    image := IMAGE_UPGRADE;
    golden_step := STEP_STAY;
    slot := 0;
    running_current := true;
    reset_port();
  else
    configure_golden();
  end;
end;

procedure power_off();
begin
  powered := false;
  image := IMAGE_NONE;
  golden_step := STEP_STAY;
  slot := 0;
  running_current := false;
  reset_port();
end;

-- golden image decision

procedure stay();
begin
  if boot_record = RECORD_CONFIRMED & region = REGION_GOOD & !hangs & entitled then
    error "a confirmed upgrade whose last start proved itself is started";
  end;
  golden_step := STEP_STAY;
end;

procedure start_upgrade(k: slot_t);
begin
  slot := k;
  golden_step := STEP_START_MARK;
end;

procedure begin_log_erase();
begin
  if UNMARKED_LOG_ERASE then
    golden_step := STEP_ERASE;
  else
    golden_step := STEP_BEGIN_ERASE;
  end;
end;

procedure decide();
var n: count_t;
begin
  n := log_count();
  if !UNMARKED_LOG_ERASE & log_erase_open then
    -- a log erase that was cut leaves any pattern of marks, so finish it
    golden_step := STEP_ERASE;
  elsif boot_record = RECORD_INSTALLED & n = 0 then
    start_upgrade(0);
  elsif boot_record = RECORD_CONFIRMED & n = LOG_SLOTS & alive_mark[LOG_SLOTS-1] then
    begin_log_erase();
  elsif boot_record = RECORD_CONFIRMED & last_proved() then
    start_upgrade(n);
  else
    stay();
  end;
end;

rule "golden image reads the record and the log"
  powered & image = IMAGE_GOLDEN & golden_step = STEP_DECIDE
==>
begin
  decide();
end;

rule "golden image marks the start of a log erase"
  powered & image = IMAGE_GOLDEN & golden_step = STEP_BEGIN_ERASE
==>
begin
  write_flash(AREA_MARKS);
  log_erase_open := true;
  golden_step := STEP_ERASE;
end;

rule "golden image erases the log"
  powered & image = IMAGE_GOLDEN & golden_step = STEP_ERASE
==>
begin
  write_flash(AREA_LOG);
  clear_log();
  if UNMARKED_LOG_ERASE then
    golden_step := STEP_DECIDE;
  else
    golden_step := STEP_END_ERASE;
  end;
end;

rule "golden image marks the end of the log erase"
  powered & image = IMAGE_GOLDEN & golden_step = STEP_END_ERASE
==>
begin
  write_flash(AREA_MARKS);
  log_erase_open := false;
  golden_step := STEP_DECIDE;
end;

rule "golden image writes the start mark"
  powered & image = IMAGE_GOLDEN & golden_step = STEP_START_MARK
==>
begin
  write_flash(AREA_LOG);
  start_mark[slot] := true;
  entitled := false;
  golden_step := STEP_PULSE;
end;

rule "golden image reads the log back and pulses"
  powered & image = IMAGE_GOLDEN & golden_step = STEP_PULSE
==>
begin
  if log_count() = slot + 1 then
    if last_start_automatic & !last_start_proved then
      error "the golden image starts an upgrade again only after proof of life";
    end;
    configure_upgrade(true);
  else
    -- start mark did not read back
    golden_step := STEP_STAY;
  end;
end;

-- host and alive mark

rule "host reaches the image"
  powered & !host_reached &
  ((image = IMAGE_GOLDEN & golden_step = STEP_STAY) | (image = IMAGE_UPGRADE & !hangs))
==>
begin
  host_reached := true;
  if image = IMAGE_UPGRADE then
    last_start_proved := true;
    auto_pulses := 0;
    if running_current then
      region_proved := true;
    end;
  end;
end;

rule "upgrade writes the alive mark"
  powered & image = IMAGE_UPGRADE & host_reached & !alive_checked & port_idle()
==>
var n: count_t;
begin
  n := log_count();
  if (boot_record = RECORD_INSTALLED | boot_record = RECORD_CONFIRMED) & n > 0 then
    if !alive_mark[n-1] then
      write_flash(AREA_LOG);
      alive_mark[n-1] := true;
      entitled := true;
    end;
  end;
  alive_checked := true;
end;

-- host commands

rule "host opens an update"
  powered & host_can_act()
==>
begin
  open_log_first := LOG_FIRST_ALWAYS | last_proved();
  if !open_log_first then
    open_step := OPEN_ERASE_RECORD;
  elsif UNMARKED_LOG_ERASE then
    open_step := OPEN_ERASE_LOG;
  else
    open_step := OPEN_BEGIN_MARK;
  end;
end;

rule "port runs a step of OPEN UPDATE"
  powered & open_step != OPEN_IDLE
==>
begin
  switch open_step
  case OPEN_BEGIN_MARK:
    write_flash(AREA_MARKS);
    log_erase_open := true;
    open_step := OPEN_ERASE_LOG;
  case OPEN_ERASE_LOG:
    write_flash(AREA_LOG);
    clear_log();
    if !open_log_first then
      open_step := OPEN_IDLE;
      update_open := true;
    elsif UNMARKED_LOG_ERASE then
      open_step := OPEN_ERASE_RECORD;
    else
      open_step := OPEN_END_MARK;
    end;
  case OPEN_END_MARK:
    write_flash(AREA_MARKS);
    log_erase_open := false;
    open_step := OPEN_ERASE_RECORD;
  case OPEN_ERASE_RECORD:
    write_flash(AREA_RECORD);
    boot_record := RECORD_NONE;
    if open_log_first then
      open_step := OPEN_IDLE;
      update_open := true;
    else
      open_step := OPEN_ERASE_LOG;
    end;
  end;
end;

ruleset area: area_t; content: content_t do
rule "host erases or programs a sector"
  powered & host_can_act()
==>
begin
  if update_open & area = AREA_UPGRADE then
    write_flash(area);
    switch content
    case WRITE_ERASED:
      region := REGION_ABSENT;
      hangs := false;
    case WRITE_DAMAGED:
      region := REGION_DAMAGED;
      hangs := false;
    case WRITE_GOOD:
      region := REGION_GOOD;
      hangs := false;
    case WRITE_HANGING:
      region := REGION_GOOD;
      hangs := true;
    end;
    region_proved := false;
    running_current := false;
    entitled := false;
  end;
end;
end;

rule "host marks the upgrade installed"
  powered & can_mark_installed()
==>
begin
  write_flash(AREA_RECORD);
  boot_record := RECORD_INSTALLED;
  update_open := false;
  auto_pulses := 0;
  last_start_automatic := false;
  entitled := false;
end;

rule "host confirms the upgrade"
  powered & can_confirm()
==>
begin
  write_flash(AREA_RECORD);
  boot_record := RECORD_CONFIRMED;
end;

rule "host reconfigures the device"
  powered & host_can_act()
==>
begin
  if image = IMAGE_GOLDEN then
    configure_upgrade(false);
  else
    configure_golden();
  end;
end;

-- power

rule "power is lost"
  powered
==>
begin
  power_off();
end;

ruleset pattern: 0..LOG_PATTERNS-1 do
rule "power is lost in an erase of the log"
  powered & ((image = IMAGE_GOLDEN & golden_step = STEP_ERASE) | open_step = OPEN_ERASE_LOG)
==>
var bits: 0..LOG_PATTERNS-1;
begin
  write_flash(AREA_LOG);
  bits := pattern;
  for s: slot_t do
    start_mark[s] := bits % 2 = 1;
    bits := bits / 2;
    alive_mark[s] := bits % 2 = 1;
    bits := bits / 2;
  end;
  power_off();
end;
end;

ruleset result: record_t do
rule "power is lost in an erase of the boot record"
  powered & open_step = OPEN_ERASE_RECORD &
  (result = boot_record | result = RECORD_NONE | result = RECORD_INVALID |
   (result = RECORD_INSTALLED & boot_record = RECORD_CONFIRMED))
==>
begin
  write_flash(AREA_RECORD);
  boot_record := result;
  power_off();
end;
end;

rule "power is lost in a program of the record"
  powered & (can_mark_installed() | can_confirm())
==>
begin
  write_flash(AREA_RECORD);
  boot_record := RECORD_INVALID;
  power_off();
end;

rule "power returns"
  !powered
==>
begin
  powered := true;
  configure_golden();
end;

-- environment

rule "upgrade region decays"
  region = REGION_GOOD
==>
begin
  region := REGION_DAMAGED;
  hangs := false;
end;

ruleset content: content_t do
startstate
begin
  boot_record := RECORD_NONE;
  clear_log();
  log_erase_open := false;
  region := REGION_ABSENT;
  hangs := false;
  switch content
  case WRITE_DAMAGED:
    region := REGION_DAMAGED;
  case WRITE_GOOD:
    region := REGION_GOOD;
  case WRITE_HANGING:
    region := REGION_GOOD;
    hangs := true;
  else
  end;
  power_off();
  auto_pulses := 0;
  last_start_automatic := false;
  last_start_proved := false;
  entitled := false;
  region_proved := false;
end;
end;

invariant "no endless reconfiguration"
  auto_pulses <= 1;

invariant "a confirmed upgrade has reached the host"
  boot_record = RECORD_CONFIRMED -> region_proved;
