# Transaction-level schedule of bursts: intake, processing, traceback and release

import argparse
from dataclasses import dataclass

from symbols import MOD32


@dataclass
class Durations:
    """Cycles of each unit; the defaults are the cycle budget of the specification."""
    latency: int = 11000
    intake: int = 220
    estimation: int = 1000
    tables: int = 250
    trellis_fill: int = 62
    traceback: int = 300
    buffers: int = 2
    descriptors: int = 3

    def trellis(self, mod):
        return 2 * 61 * (64 if mod == MOD32 else 32) + self.trellis_fill

    @staticmethod
    def frame_words(mod):
        return 146 if mod == MOD32 else 117


@dataclass
class Record:
    mod: int
    offered: int
    first: int = 0
    last: int = 0
    trellis_start: int = 0
    trellis_done: int = 0
    traceback_start: int = 0
    traceback_done: int = 0
    release: int = 0
    frame_first: int = 0
    frame_last: int = 0
    late: bool = False


def schedule(mods, offers=None, durations=None):
    """Edges of every handshake and unit step, with each burst offered at its offer edge or,
    with no offers, as soon as the previous burst's last sample is in."""
    durations = durations or Durations()
    records = []
    for index, mod in enumerate(mods):
        previous = records[-1] if records else None
        if offers is not None:
            offered = offers[index]
        else:
            offered = previous.last + 1 if previous else 0
        record = Record(mod, offered)

        # first sample: a free burst buffer and a free descriptor
        first = offered
        if previous:
            first = max(first, previous.last + 1)
        if index >= durations.buffers:
            first = max(first, records[index - durations.buffers].trellis_done + 1)
        if index >= durations.descriptors:
            first = max(first, records[index - durations.descriptors].frame_last + 1)
        record.first = first

        # last sample: no earlier burst waiting for or in estimation, tables or trellis
        last = first + durations.intake
        if previous:
            last = max(last, previous.trellis_done + 1)
        record.last = last
        record.release = last + durations.latency

        # processing, and the survivor banks of the burst two ahead
        trellis_start = last + 1 + durations.estimation + durations.tables
        if index >= 2:
            trellis_start = max(trellis_start, records[index - 2].traceback_done + 1)
        record.trellis_start = trellis_start
        record.trellis_done = trellis_start + durations.trellis(mod)

        # traceback once the frame ahead has left the output buffer
        traceback_start = record.trellis_done + 1
        if previous:
            traceback_start = max(traceback_start, previous.frame_last + 1)
        record.traceback_start = traceback_start
        record.traceback_done = traceback_start + durations.traceback

        record.frame_first = max(record.release, record.traceback_done + 1)
        if previous:
            record.frame_first = max(record.frame_first, previous.frame_last + 1)
        record.late = record.frame_first > record.release
        record.frame_last = record.frame_first + durations.frame_words(mod) - 1
        records.append(record)
    return records


def spacing(records):
    if len(records) < 2:
        return 0.0
    return (records[-1].last - records[0].last) / (len(records) - 1)


def report(title, records):
    print(title)
    print("  burst mod  offered    first     last  trellis_done  traceback_done  release  late")
    for index, record in enumerate(records):
        print("  %5d %3s %8d %8d %8d %13d %15d %8d  %s" % (
            index, "32" if record.mod == MOD32 else "16", record.offered, record.first, record.last,
            record.trellis_done, record.traceback_done, record.release, "late" if record.late else "-"))
    print("  mean spacing of last samples %.1f cycles" % spacing(records))


def main():
    parser = argparse.ArgumentParser(description="Burst schedule at transaction level")
    parser.add_argument("--bursts", type=int, default=8)
    parser.add_argument("--nominal", type=int, default=11540)
    arguments = parser.parse_args()

    count = arguments.bursts
    report("32QAM offered as early as the port allows", schedule([MOD32] * count))
    report("16QAM offered as early as the port allows", schedule([0] * count))
    report("mixed 16, 32, 16, 16, 32, 16 offered as early as the port allows",
           schedule([0, MOD32, 0, 0, MOD32, 0]))
    report("32QAM offered every %d cycles" % arguments.nominal,
           schedule([MOD32] * count, [index * arguments.nominal for index in range(count)]))


if __name__ == "__main__":
    main()
