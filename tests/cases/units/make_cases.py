#!/usr/bin/env python3
import copy
import json
import sys
from pathlib import Path

baseline_path = sys.argv[1]
out = Path(sys.argv[2])
baseline = json.load(open(baseline_path))


def grow(data, key, column, count):
    data["rows"][key][column] += count
    data["total"][column] += count


def write(name, change, edit):
    data = copy.deepcopy(baseline)
    edit(data)
    data["generated_by"] = "tests/cases/units/make_cases.py from %s, %s" % (baseline_path, change)
    with open(out / (name + ".json"), "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


def tenth(key, column):
    return baseline["rows"][key][column] // 10


def drop_remainder(data):
    for column in data["total"]:
        if isinstance(data["total"][column], int):
            data["total"][column] -= data["rows"]["remainder"][column]
    del data["rows"]["remainder"]


write("equal", "unchanged", lambda data: None)
write("packer_lut_10pct", "segment packer LUTs grown by exactly a tenth",
      lambda data: grow(data, "seg_packer", "luts", tenth("seg_packer", "luts")))
write("packer_lut_11pct", "segment packer LUTs grown by 11 %",
      lambda data: grow(data, "seg_packer", "luts", -(-11 * baseline["rows"]["seg_packer"]["luts"] // 100)))
write("mac_ff_50pct", "MAC flip-flops grown by half",
      lambda data: grow(data, "gmac", "ff", baseline["rows"]["gmac"]["ff"] // 2))
write("buffer_ebr_12", "packet buffer grown by 12 EBRs",
      lambda data: grow(data, "pkt_buffer", "ebr", 12))
write("remainder_ebr_1", "remainder grown by one EBR",
      lambda data: grow(data, "remainder", "ebr", 1))
write("packer_ebr_from_0", "segment packer given one EBR, from none",
      lambda data: grow(data, "seg_packer", "ebr", 1))
write("no_remainder", "remainder row removed and the total reduced to match", drop_remainder)
write("total_mismatch", "segment packer LUTs grown without the total",
      lambda data: data["rows"]["seg_packer"].update(luts=data["rows"]["seg_packer"]["luts"] + 1))

def add_new(luts):
    def edit(data):
        data["rows"]["delay_trim"] = {"name": "delay trim (new)", "new": True, "luts": luts, "lut4": luts,
                                      "ccu2c": 0, "dpr16x4": 0, "ff": 0, "ebr": 0, "other": 0,
                                      "instances": {}}
        data["total"]["luts"] += luts
        data["total"]["lut4"] += luts
    return edit


write("new_small", "a new-function row of 100 LUTs", add_new(100))
write("new_1pct", "a new-function row of 1 % of the design's LUTs",
      add_new(-(-baseline["total"]["luts"] // 99)))

write("truncated", "cut to its first half", lambda data: None)
text = (out / "truncated.json").read_text()
(out / "truncated.json").write_text(text[: len(text) // 2])
