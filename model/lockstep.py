# ============================================================================
# lockstep.py
# Port presence and RE timing of the lockstep
# ============================================================================

"""Timing model of the lockstep at the level of port presence.

Times are core cycles (1 ns) from the first line of the port files. Each
port's vectors are given in order as (first, last, sof): the times of the
first and the last bit at the pins and the symbol-start flag. A vector is
reported to the sequencer a fixed latency after its last bit. The result
tells, for every symbol that the lockstep starts, which vector of each port
was used for each RE (-1 where the port contributed zero), and which taps
were taken or skipped.
"""

from collections import deque

import fhc_model

ABSENT   = 0
EXPECTED = 1
PRESENT  = 2

FIFO_DEPTH     = 16
RE_CYCLES      = 8
UPDATE_CYCLES  = 268
RELEASE_CYCLES = 6
SATURATED      = 4095


def _lost(first, ready, intervals):
    return any(start <= ready and first <= end + RELEASE_CYCLES
               for start, end in intervals)


def run(ports, prbs, timeout, decimation=0, latency=12, port_resets=(),
        core_resets=(), controls=(), strobes=(), horizon=None):
    """Run the lockstep over a scenario.

    ports         per port, list of (first, last, sof) in cycles
    prbs          CARRIER.prbs
    timeout       LOCK.timeout
    decimation    COV.decimation
    latency       report latency after the last bit, one value or one per port
    port_resets   (port, start, end)
    core_resets   (start, end)
    controls      (time, CTRL value) in time order, before which CTRL is 0
    strobes       times of sym_strobe pulses

    Returns a dict with the started symbols (number, start, aborted, used
    [RE][port], times [RE], taps [(RE, time, skipped)]), and the counts
    late, mismatch, skipped, overflow [port] and fill [port] (the largest
    number of vectors held).
    """
    if isinstance(latency, int):
        latency = [latency] * len(ports)
    res = prbs * fhc_model.PRB_RES

    # Arrivals by cycle
    arrivals = {}
    last_ready = 0
    for port, vectors in enumerate(ports):
        resets = [(s, e) for p, s, e in port_resets if p == port]
        resets += list(core_resets)
        for vid, (first, last, sof) in enumerate(vectors):
            ready = int(last + latency[port] + 0.999)
            last_ready = max(last_ready, ready)
            if _lost(first, ready, resets):
                continue
            arrivals.setdefault(ready, []).append((port, vid, sof))
    if horizon is None:
        horizon = last_ready + res * RE_CYCLES * 2 + 4 * timeout + 100

    # Reset and control edges by cycle
    port_reset_at = {}
    for port, start, end in port_resets:
        for t in range(int(start), int(end) + 1):
            port_reset_at.setdefault(t, set()).add(port)
    core_reset_at = set()
    for start, end in core_resets:
        core_reset_at.update(range(int(start), int(end) + 1))
    strobe_at = set(int(t) for t in strobes)
    controls = sorted(controls)

    count = len(ports)
    mode = [ABSENT] * count
    queue = [deque() for _ in range(count)]
    ctrl = 0
    control_index = 0
    symbols = []
    symbol = None
    counter = 0
    strobe_pending = False
    first_flag = None
    wait_start = None
    next_re = 0
    next_time = 0
    tap_busy = -1
    result = {"late": 0, "mismatch": 0, "skipped": 0,
              "overflow": [0] * count, "fill": [0] * count}

    # A port that discards a flagged vector is not waited for at the next
    # symbol start. The exemption also ends after the lesser of LOCK.timeout
    # and the cycles from the last symbol start to the discard. Where no
    # start came since the core reset or since CTRL.enable was last 0, the
    # first discard of a flagged vector stands for the last start: it is
    # exempt for LOCK.timeout, and the count restarts from it. The count
    # saturates at SATURATED cycles, as the sequencer's does.
    deferred = {}
    last_start = None
    started = False
    last_gap = 0
    restart = False
    left_out = set()

    def since(t):
        if last_start is None or t - last_start >= SATURATED:
            return None
        return t - last_start

    def defer(port, t):
        gap = since(t)
        limit = timeout if gap is None else min(timeout, gap)
        deferred[port] = t + limit
        nonlocal restart
        if not started and gap is None:
            restart = True

    for t in range(horizon):
        while (control_index < len(controls)
               and controls[control_index][0] <= t):
            ctrl = controls[control_index][1]
            control_index += 1
        enabled = ctrl & 1
        cov_enabled = ctrl >> 1 & 1

        # Core reset
        if t in core_reset_at:
            if symbol is not None:
                symbol["aborted"] = True
                symbols.append(symbol)
                symbol = None
            mode = [ABSENT] * count
            for port in range(count):
                queue[port].clear()
            counter = 0
            strobe_pending = False
            first_flag = None
            deferred.clear()
            left_out.clear()
            last_start = None
            started = False
            last_gap = 0
            tap_busy = -1
            continue
        for port in port_reset_at.get(t, ()):
            mode[port] = ABSENT
            queue[port].clear()
            deferred.pop(port, None)
            left_out.discard(port)

        # Reports
        for port, vid, sof in arrivals.get(t, ()):
            if len(queue[port]) >= FIFO_DEPTH:
                result["overflow"][port] += 1
                mode[port] = ABSENT
                deferred.pop(port, None)
                left_out.discard(port)
                continue
            queue[port].append((vid, sof))
            result["fill"][port] = max(result["fill"][port], len(queue[port]))
        if t in strobe_at:
            strobe_pending = True

        # A port that a start left out while exempt, and whose flag then
        # reaches its head while the symbol runs, within LOCK.timeout cycles
        # of that start and within half the cycles from the start before,
        # is late for it and discards the symbol. A later flag lies nearer
        # to the next start.
        if symbol is None or t - symbol["start"] > late_window:
            left_out.clear()
        for port in sorted(left_out):
            if mode[port] == EXPECTED and queue[port] and queue[port][0][1]:
                mode[port] = ABSENT
                result["late"] += 1
                left_out.discard(port)

        # CTRL.enable = 0 also forgets the last start
        if not enabled:
            last_start = None
            started = False
            last_gap = 0

        # Discards of ABSENT and EXPECTED ports
        restart = False
        for port in range(count):
            if not enabled:
                mode[port] = ABSENT
                queue[port].clear()
                deferred.pop(port, None)
                left_out.discard(port)
                continue
            while mode[port] == ABSENT and queue[port]:
                vid, sof = queue[port].popleft()
                if sof:
                    mode[port] = EXPECTED
                    defer(port, t)
            while (mode[port] == EXPECTED and queue[port]
                   and not queue[port][0][1]):
                queue[port].popleft()

        for port, until in list(deferred.items()):
            if t > until:
                del deferred[port]

        # Symbol start
        if symbol is None and enabled:
            waiting = [p for p in range(count)
                       if mode[p] != ABSENT and p not in deferred]
            flagged = [p for p in waiting if queue[p] and queue[p][0][1]]

            # An exempt port whose next flag reaches its head while no
            # start is pending ends every exemption, so that it does not
            # start a symbol alone.
            if not flagged and any(queue[p] and queue[p][0][1]
                                   for p in deferred):
                deferred.clear()
                waiting = [p for p in range(count) if mode[p] != ABSENT]
                flagged = [p for p in waiting if queue[p] and queue[p][0][1]]
            if flagged and first_flag is None:
                first_flag = t
            timed_out = first_flag is not None and t - first_flag >= timeout
            if waiting and (len(flagged) == len(waiting) or timed_out):
                # An exempt port with a flag at its head is not waited for,
                # but the start takes it.
                left_out.clear()
                for port in range(count):
                    if mode[port] == ABSENT:
                        continue
                    if queue[port] and queue[port][0][1]:
                        mode[port] = PRESENT
                    elif port in waiting:
                        mode[port] = ABSENT
                        result["late"] += 1
                    else:
                        left_out.add(port)
                number = 0 if strobe_pending else counter
                counter = (number + 1) % 256
                strobe_pending = False
                symbol = {"number": number, "start": t, "aborted": False,
                          "used": [], "times": [], "taps": []}
                # The late window ends at half the greater of the last two
                # start spacings, since a start that does not wait for an
                # exempt lagging port comes early by that port's lag
                gap = since(t)
                late_window = timeout
                if gap is not None:
                    late_window = min(timeout, max(gap, last_gap) // 2)
                last_gap = SATURATED if gap is None else gap
                last_start = t
                started = True
                restart = False
                first_flag = None
                deferred.clear()
                wait_start = None
                next_re = 0
                next_time = t

        # RE issue
        if symbol is not None and t >= next_time:
            for port in range(count):
                if (mode[port] == PRESENT and next_re > 0 and queue[port]
                        and queue[port][0][1]):
                    queue[port].popleft()
                    mode[port] = EXPECTED
                    defer(port, t)
                    result["mismatch"] += 1
            starved = [p for p in range(count)
                       if mode[p] == PRESENT and not queue[p]]
            if starved:
                if wait_start is None:
                    wait_start = t
                if t - wait_start >= timeout:
                    for port in starved:
                        mode[port] = ABSENT
                        result["late"] += 1
                    starved = []
            if not starved:
                used = [queue[p].popleft()[0] if mode[p] == PRESENT else -1
                        for p in range(count)]
                symbol["used"].append(used)
                symbol["times"].append(t)
                if cov_enabled and fhc_model.is_tap(next_re, decimation):
                    skipped = t < tap_busy
                    symbol["taps"].append((next_re, t, skipped))
                    if skipped:
                        result["skipped"] += 1
                    else:
                        tap_busy = t + UPDATE_CYCLES
                next_re += 1
                next_time = t + RE_CYCLES
                wait_start = None
                if next_re == res:
                    symbols.append(symbol)
                    symbol = None

        # The first discard with no start since the core reset or since
        # CTRL.enable was last 0 restarts the count of cycles
        if restart:
            last_start = t

    if symbol is not None:
        symbol["aborted"] = True
        symbols.append(symbol)
    result["symbols"] = symbols
    return result
