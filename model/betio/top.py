# Top model

from dataclasses import dataclass, field

from . import lane, merge, tracker


@dataclass
class TopResult:
    records: list
    lanes: list
    counters: dict = field(default_factory=dict)


def run_top(lane_lines, nvme_type=0x28, track_enable=True, relock_gap=None, released=False):
    results = [lane.LaneReceiver(nvme_type, relock_gap, released).run(lines) for lines in lane_lines]
    merged = merge.merge([result.records for result in results])
    table = tracker.Tracker(track_enable)
    records = [table.lookup(record) for record in merged]
    return TopResult(records, results, dict(table.counters))
