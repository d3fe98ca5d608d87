"""Largest word count of the result queue after a staging, over every state
that the clock control reaches under any sequence of one-cycle strobes.

The registers of clock_control and the queue's word count in result_output
are written out by hand below; data, markers and resets are left out.
Usage: python3 model/queue_bound.py N (N = 4, 8 or 16).
"""

import sys
from collections import deque

RUN, SKIP, DRAIN, HOLD = range(4)


def step(state, strobe, stage_time):
    (locked, phase, divider_phase, divider_state, resume_late, quarter_enable, miss_timer,
     stage_phase, valid, extra, hit, count, launch_open, last_strobe) = state
    if strobe and last_strobe:
        return None

    # clock_control
    lock = strobe and not locked
    phase_error = strobe and locked and phase != 27
    realign = phase_error and miss_timer == 28
    boundary = locked and phase == 27
    hold_done = divider_state == HOLD and phase == (10 if resume_late else 6)
    running = locked and divider_state != HOLD
    quarter_next = (running and divider_phase == 2) or hold_done
    state_next = divider_state
    if divider_state == RUN and realign:
        state_next = SKIP
    elif divider_state == SKIP:
        state_next = DRAIN
    elif divider_state == DRAIN and divider_phase == 3:
        state_next = HOLD
    elif divider_state == HOLD and hold_done:
        state_next = RUN

    # result_output
    stage_now = stage_phase[stage_time // 28] == stage_time % 28 and valid[stage_time // 28]
    waiting = max(count - 1, 0) if quarter_enable and launch_open else count
    staged = waiting + ((6 if extra[2] else 3) if stage_now else 0)
    exact = stage_now and not hit[2]

    # crossing stages
    end = [valid[i] and stage_phase[i] == 27 for i in range(3)]
    enter = [boundary, end[0], end[1]]
    stage_phase = tuple(0 if enter[i] or stage_phase[i] == 27 else stage_phase[i] + 1 for i in range(3))
    valid = tuple(True if enter[i] else False if end[i] else valid[i] for i in range(3))
    extra = (False if enter[0] else realign or extra[0],
             extra[0] if enter[1] else extra[1],
             extra[1] if enter[2] else extra[2])
    hit = (False if enter[0] else realign or hit[0],
           (hit[0] or realign) if enter[1] else realign or hit[1],
           (hit[1] or realign) if enter[2] else realign or hit[2])

    state = (locked or strobe,
             0 if boundary or realign or not locked else (phase + 1) % 32,
             0 if lock else 3 if hold_done else (divider_phase + 1) % 4,
             state_next,
             (phase & 3) == 2 if realign else resume_late,
             quarter_next,
             1 if phase_error and not realign else 0 if miss_timer == 28 else miss_timer + 1 if miss_timer else 0,
             stage_phase, valid, extra, hit, min(staged, 16), state_next != DRAIN, strobe)
    return state, (staged if stage_now else 0), exact and waiting > 0


def main():
    towers = int(sys.argv[1])
    stage_time = (71 if towers == 4 else 63) - 1
    start = (False, 0, 0, RUN, False, False, 0, (0, 0, 0), (False,) * 3, (False,) * 3, (False,) * 3, 0, False, False)
    seen = {start}
    queue = deque([start])
    largest = 0
    late = 0
    while queue:
        state = queue.popleft()
        for strobe in (False, True):
            result = step(state, strobe, stage_time)
            if result is None:
                continue
            following, staged, behind = result
            largest = max(largest, staged)
            late += behind
            if following not in seen:
                seen.add(following)
                queue.append(following)
    print(f"N = {towers}: {len(seen)} states, at most {largest} words in the queue after a staging, "
          f"{late} exact stagings behind a waiting word")


if __name__ == "__main__":
    main()
