#!/usr/bin/env python3
# Reference model of mcd at its ports

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.front import FrontModel, MERGE_WAYS  # noqa: E402

QUIET_CYCLES = 64
STALL_LIMIT = 300000


def load_stimulus(path):
    with open(path) as handle:
        stimulus = json.load(handle)
    stimulus["beats"] = [(beat["gap"], int(beat["data"], 16)) for beat in stimulus["beats"]]
    return stimulus


class McdModel:
    def __init__(self, ctrl, ways=MERGE_WAYS, sweep_class=None):
        if sweep_class is None:
            from model.sweep import SweepModel
            sweep_class = SweepModel
        self.store = [0] * 1024
        self.front = FrontModel(self.store, ctrl, ways)
        self.sweep = sweep_class(self.store)

    def idle(self):
        """Nothing moves any more, apart from an open batch that no timeout will close."""
        front = self.front.outputs()
        sweep = self.sweep.outputs()
        if front["head_valid"] or sweep["sweep_busy"] or sweep["trap_valid"]:
            return False
        if not front["ingest_busy"]:
            return True
        ingest = self.front.ingest
        waiting = (ingest.batch_open and not ingest.batch_timeout and not ingest.fifo
                   and ingest.s1 is None and ingest.s2 is None and not ingest.done_queue
                   and not ingest.close_request and not ingest.store_write_enable
                   and not ingest.head_write_enable and not self.front.sorter.queue)
        return bool(waiting)


def run(stimulus, ways=MERGE_WAYS, sweep_class=None, trace=None, notices=None):
    """Returns the accept cycle of every beat and every output beat as
    (beat, cycle, e1_cycle, met_queue). A list given as notices receives the cycle of each
    idle pulse."""
    model = McdModel(stimulus["ctrl"], ways, sweep_class)
    front = model.front
    sweep = model.sweep
    front.trace = trace
    beats = stimulus["beats"]
    ready = stimulus["ready"]
    accepted = []
    outputs = []
    next_beat = 0
    offer_from = beats[0][0] if beats else 0
    quiet = 0
    cycle = 0
    last_activity = 0
    core_busy = 0
    core_work = 0
    while True:
        front_out = front.outputs()
        sweep_out = sweep.outputs()

        # Idle pulse: the registered busy flag low after work
        if notices is not None and core_work and not core_busy:
            notices.append(cycle)
            core_work = 0
        core_work = core_work or core_busy
        core_busy = int(bool(front_out["ingest_busy"] or sweep_out["sweep_busy"]))

        # Input beat offered from its gap on
        vtx_valid = next_beat < len(beats) and cycle >= offer_from
        vtx_data = beats[next_beat][1] if vtx_valid else 0

        # Output beat
        trap_ready = ready[cycle % len(ready)]
        if sweep_out["trap_valid"] and trap_ready:
            e1_cycle, met_queue = sweep.beat_info()
            outputs.append((sweep_out["trap_data"], cycle, e1_cycle, met_queue))
            last_activity = cycle

        sweep.tick(front_out["head_valid"], front_out["head_data"],
                   front_out["head_batch_end"], trap_ready, cycle)
        if front.tick(vtx_valid, vtx_data, sweep_out["head_ready"],
                      sweep_out["batch_done"], cycle):
            accepted.append(cycle)
            last_activity = cycle
            next_beat += 1
            if next_beat < len(beats):
                offer_from = cycle + 1 + beats[next_beat][0]
        cycle += 1

        if next_beat == len(beats):
            quiet = quiet + 1 if model.idle() else 0
            if quiet >= QUIET_CYCLES:
                break
        if cycle - last_activity > STALL_LIMIT:
            raise RuntimeError("no progress for %d cycles at cycle %d" % (STALL_LIMIT, cycle))
    return accepted, outputs, cycle


def main():
    parser = argparse.ArgumentParser(description="Run one case through the reference model")
    parser.add_argument("stimulus", help="NAME.stim.json")
    parser.add_argument("--ways", type=int, default=MERGE_WAYS)
    args = parser.parse_args()
    stimulus = load_stimulus(args.stimulus)
    notices = []
    accepted, outputs, cycles = run(stimulus, args.ways, notices=notices)
    print("%s: %d beats accepted, %d output beats, %d cycles, idle pulses in cycles %s"
          % (stimulus["name"], len(accepted), len(outputs), cycles, notices))


if __name__ == "__main__":
    main()
