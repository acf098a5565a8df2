-- Register port of Asana-BOOK: four-phase handshake between reg_clk and clk
--
-- Left out: the status counters and control register, the update pipeline's
-- reads of the configuration row, and the even-slot timing of the core (an
-- access takes one core edge to read the row and one more to write it).
-- Three word addresses stand for the configuration: both words of one row and
-- the first word of a second row. Two-flop synchronizers are two flops whose
-- first stage takes the new level at any later time, so a level or pulse can
-- arrive after any delay. The port leaves reset, and the core's sweep ends,
-- only after the whole handshake loop has settled, which the specification's
-- minimum reset length and the 256-cycle sweep cover.

const
  -- design rules that a run can take out, each one must be caught
  DESIGN : 0;
  CORE_USES_HELD_REQUEST : 1;
  ACK_FOLLOWS_CORE : 2;
  CORE_REQ_IS_REG_REQ : 3;
  NO_BUSY : 4;
  SHORT_PORT_RESET : 5;
  READ_DATA_CLEARED_BY_RESET : 6;
  VARIANT : DESIGN;

type
  Address : 0..2;
  Value : 0..2;
  Row : 0..1;
  Word : 0..1;
  Values : array [Value] of boolean;

  HostPhase : enum { host_idle, host_request, host_release };
  PortPhase : enum { port_idle, port_wait_ack, port_wait_release };
  CorePhase : enum { core_idle, core_read, core_write, core_done };

  -- host starts: 0 none, 1..3 read of an address, 4..9 write of 1 or 2
  Start : 0..9;

  Sync : record
    first : boolean;
    second : boolean;
  end;

var
  -- host, outside the block and never reset
  host_phase : HostPhase;
  reg_req : boolean;
  reg_we : boolean;
  reg_addr : Address;
  reg_wdata : Value;

  -- reg_clk side
  reg_rst_n : boolean;
  port_reset : boolean;
  port : PortPhase;
  held_addr : Address;
  held_we : boolean;
  held_wdata : Value;
  core_req : boolean;
  reg_ack_q : boolean;
  rdata_q : Value;
  ack_sync : Sync;
  busy_sync : Sync;

  -- clk side
  rst_n : boolean;
  core_reset : boolean;
  sweep : boolean;
  core : CorePhase;
  core_addr : Address;
  core_we : boolean;
  core_wdata : Value;
  row_buffer : array [Word] of Value;
  rdata : Value;
  ack : boolean;
  busy : boolean;
  req_sync : Sync;
  config : array [Row] of array [Word] of Value;

  -- checker: what the host may be answered in the current transfer
  served : Values;
  written : boolean;

function row_of(a : Address) : Row;
begin
  if a = 2 then
    return 1;
  endif;
  return 0;
end;

function word_of(a : Address) : Word;
begin
  if a = 1 then
    return 1;
  endif;
  return 0;
end;

-- pins and flags as seen across the boundary
function reg_ack() : boolean;
begin
  return reg_ack_q & reg_rst_n;
end;

function ack_out() : boolean;
begin
  return ack & rst_n & !core_reset & !sweep;
end;

function busy_out() : boolean;
begin
  return busy & !core_reset & !sweep;
end;

procedure shift(var s : Sync);
begin
  s.second := s.first;
end;

function settled(s : Sync; source : boolean) : boolean;
begin
  return s.first = source & s.second = source;
end;

function loop_settled() : boolean;
begin
  return settled(req_sync, core_req) & settled(ack_sync, ack_out())
         & settled(busy_sync, busy_out());
end;

procedure clear_port();
begin
  if VARIANT = CORE_USES_HELD_REQUEST then
    held_addr := 0;
    held_we := false;
    held_wdata := 0;
  endif;
  port := port_idle;
  core_req := false;
  reg_ack_q := false;
  undefine rdata_q;
end;

-- read data has no reset, because an acknowledge may still be crossing
procedure clear_core();
begin
  if VARIANT = READ_DATA_CLEARED_BY_RESET then
    rdata := 0;
  endif;
  core := core_idle;
  undefine core_addr;
  undefine core_we;
  undefine core_wdata;
  undefine row_buffer;
  ack := false;
  busy := false;
end;

-- Reset state

startstate
begin
  host_phase := host_idle;
  reg_req := false;
  undefine reg_we;
  undefine reg_addr;
  undefine reg_wdata;

  reg_rst_n := true;
  port_reset := false;
  port := port_idle;
  undefine held_addr;
  undefine held_we;
  undefine held_wdata;
  core_req := false;
  reg_ack_q := false;
  undefine rdata_q;
  ack_sync.first := false;
  ack_sync.second := false;
  busy_sync.first := false;
  busy_sync.second := false;

  rst_n := true;
  core_reset := false;
  sweep := false;
  core := core_idle;
  undefine core_addr;
  undefine core_we;
  undefine core_wdata;
  undefine row_buffer;
  undefine rdata;
  ack := false;
  busy := false;
  req_sync.first := false;
  req_sync.second := false;
  for r : Row do
    for w : Word do
      config[r][w] := 0;
    endfor;
  endfor;

  for v : Value do
    served[v] := false;
  endfor;
  written := false;
end;

-- reg_clk edge: host, capture flops and the port state machine

ruleset start : Start; respond : boolean do
  rule "reg_clk"
    (start = 0 | host_phase = host_idle)
    & (!respond | host_phase = host_request & reg_ack())
  ==>
  var
    ack_pin : boolean;
    req_pin : boolean;
    ack_seen : boolean;
    busy_seen : boolean;
  begin
    ack_pin := reg_ack();
    req_pin := reg_req;

    -- host
    if host_phase = host_idle then
      assert !ack_pin "acknowledge with no request";
      if start != 0 then
        host_phase := host_request;
        reg_req := true;
        if start <= 3 then
          reg_we := false;
          reg_addr := start - 1;
          undefine reg_wdata;
        else
          reg_we := true;
          reg_addr := (start - 4) / 2;
          reg_wdata := (start - 4) % 2 + 1;
        endif;
        for v : Value do
          served[v] := false;
        endfor;
        written := false;
      endif;
    elsif host_phase = host_request then
      if respond then
        if reg_we then
          assert written "write acknowledged before it landed";
        else
          assert served[rdata_q] "read data from another access";
        endif;
        host_phase := host_release;
        reg_req := false;
        undefine reg_we;
        undefine reg_addr;
        undefine reg_wdata;
      endif;
    elsif !ack_pin then
      host_phase := host_idle;
    endif;

    -- synchronizers are not reset, so that they show the core after a reset
    ack_seen := ack_sync.second;
    busy_seen := busy_sync.second;
    shift(ack_sync);
    shift(busy_sync);

    -- reset, port shut and request withdrawn
    if port_reset then
      clear_port();
      if reg_rst_n then
        port_reset := false;
      endif;

    -- port state machine
    elsif port = port_idle then
      if req_pin & !ack_seen & (!busy_seen | VARIANT = NO_BUSY) then
        held_addr := reg_addr;
        held_we := reg_we;
        if reg_we then
          held_wdata := reg_wdata;
        endif;
        core_req := true;
        port := port_wait_ack;
      endif;
    elsif port = port_wait_ack then
      if ack_seen then
        reg_ack_q := true;
        if !held_we then
          rdata_q := rdata;
        endif;
        if VARIANT != CORE_REQ_IS_REG_REQ then
          core_req := false;
        endif;
        port := port_wait_release;
      endif;
    else
      if VARIANT = ACK_FOLLOWS_CORE & !ack_seen then
        reg_ack_q := false;
      endif;
      if !req_pin & !ack_seen & (!busy_seen | VARIANT = NO_BUSY) then
        reg_ack_q := false;
        core_req := false;
        port := port_idle;
        undefine rdata_q;
        if VARIANT != CORE_USES_HELD_REQUEST then
          undefine held_addr;
          undefine held_we;
          undefine held_wdata;
        endif;
      endif;
    endif;

    if VARIANT = CORE_REQ_IS_REG_REQ & !port_reset then
      core_req := req_pin & port != port_idle;
    endif;

    assert !(ack_pin & !reg_ack() & reg_req & reg_rst_n) "reg_ack fell while reg_req was high";
  end;
endruleset;

-- clk edge: core side of the access

rule "clk"
  true
==>
var
  req_seen : boolean;
  r : Row;
  w : Word;
  a : Address;
  data : Value;
begin
  req_seen := req_sync.second;
  shift(req_sync);

  if core_reset & rst_n then
    core_reset := false;
    sweep := true;
  endif;

  if core_reset | sweep then
    clear_core();

  elsif core = core_idle then
    if req_seen then
      assert host_phase = host_request "access started with no transfer in progress";
      core_addr := held_addr;
      core_we := held_we;
      if held_we then
        core_wdata := held_wdata;
      endif;
      busy := true;
      core := core_read;
    endif;

  elsif core = core_read then
    a := core_addr;
    if VARIANT = CORE_USES_HELD_REQUEST then
      a := held_addr;
    endif;
    r := row_of(a);
    row_buffer := config[r];
    if core_we then
      core := core_write;
    else
      rdata := config[r][word_of(a)];
      if host_phase = host_request & !reg_we & reg_addr = a then
        served[rdata] := true;
      endif;
      ack := true;
      core := core_done;
    endif;

  elsif core = core_write then
    a := core_addr;
    data := core_wdata;
    if VARIANT = CORE_USES_HELD_REQUEST then
      a := held_addr;
      data := held_wdata;
    endif;
    r := row_of(a);
    w := word_of(a);
    assert host_phase = host_request & reg_we "write with no write request";
    assert row_of(reg_addr) = r & word_of(reg_addr) = w "write landed on another row";
    assert reg_wdata = data "write carries other data";
    for j : Word do
      if j != w then
        assert config[r][j] = row_buffer[j] "write changed the other word";
      endif;
    endfor;
    config[r] := row_buffer;
    config[r][w] := data;
    written := true;
    undefine row_buffer;
    ack := true;
    core := core_done;

  elsif !req_seen then
    ack := false;
    busy := false;
    core := core_idle;
    undefine core_addr;
    undefine core_we;
    undefine core_wdata;
  endif;
end;

-- Synchronizer first stages, taking the new level after any delay

rule "ack crosses"
  ack_sync.first != ack_out()
==>
begin
  ack_sync.first := ack_out();
end;

rule "busy crosses"
  busy_sync.first != busy_out()
==>
begin
  busy_sync.first := busy_out();
end;

rule "request crosses"
  req_sync.first != core_req
==>
begin
  req_sync.first := core_req;
end;

-- Resets, asserted at any time and held until their domain has been reset

rule "rst_n falls"
  rst_n
==>
begin
  rst_n := false;
end;

rule "core enters reset"
  !rst_n & !core_reset
==>
begin
  core_reset := true;
  clear_core();
end;

-- The sweep ends only after the handshake loop has settled, because its 256
-- cycles outlast an acknowledge still crossing when the reset came.
rule "sweep ends"
  sweep & loop_settled()
==>
begin
  for i : Row do
    for j : Word do
      config[i][j] := 0;
    endfor;
  endfor;
  sweep := false;
end;

rule "rst_n rises"
  !rst_n & core_reset
==>
begin
  rst_n := true;
end;

rule "reg_rst_n falls"
  reg_rst_n
==>
begin
  reg_rst_n := false;
end;

rule "port enters reset"
  !reg_rst_n & !port_reset
==>
begin
  port_reset := true;
  clear_port();
end;

-- the core must also have seen the request withdrawn
rule "reg_rst_n rises"
  !reg_rst_n & port_reset & settled(ack_sync, ack_out()) & settled(busy_sync, busy_out())
  & (settled(req_sync, core_req) | VARIANT = SHORT_PORT_RESET)
==>
begin
  reg_rst_n := true;
end;

-- Properties

liveness "transfer completes"
  host_phase = host_idle;
