#!/usr/bin/env python3
import pathlib

OUTPUT = pathlib.Path(__file__).resolve().parents[2] / "cases" / "fill" / "slots.txt"

FIELDS = ["width_mb", "height_mb", "num_refs", "cur_enable", "cur_mb_x", "cur_mb_y", "cur_slot",
          "dec_cur_slot", "dec_enable", "dec_mb_x", "dec_mb_y", "dec_row_start", "win_enable",
          "win_mb_x", "win_mb_y", "win_row_start", "flush_after"]


def picture_slots(width_mb, height_mb, num_refs):
    """One slot per macroblock k: current and DEC strips for k, WIN strips for k - 1."""
    slots = []
    count = width_mb * height_mb
    for k in range(count + 1):
        cur = k if k < count else None
        win = k - 1 if k >= 1 else None
        slot = dict.fromkeys(FIELDS, 0)
        slot.update(width_mb=width_mb, height_mb=height_mb, num_refs=num_refs)
        if cur is not None:
            slot.update(cur_enable=1, cur_mb_x=cur % width_mb, cur_mb_y=cur // width_mb,
                        cur_slot=cur % 4, dec_cur_slot=cur % 2)
            if num_refs:
                slot.update(dec_enable=1, dec_mb_x=cur % width_mb, dec_mb_y=cur // width_mb,
                            dec_row_start=int(cur % width_mb == 0))
        if win is not None and num_refs:
            slot.update(win_enable=1, win_mb_x=win % width_mb, win_mb_y=win // width_mb,
                        win_row_start=int(win % width_mb == 0))
        slots.append(slot)
    return slots


def main():
    slots = []
    slots += picture_slots(5, 3, 2)
    slots[7]["flush_after"] = 45
    slots += picture_slots(3, 2, 1)
    slots += picture_slots(2, 2, 0)
    slots += picture_slots(1, 1, 2)
    slots += picture_slots(2, 1, 2)
    slots += picture_slots(6, 1, 1)
    for mb_x, mb_y in ((0, 35), (43, 35), (44, 35), (44, 0), (21, 17)):
        slot = dict.fromkeys(FIELDS, 0)
        slot.update(width_mb=45, height_mb=36, num_refs=2, cur_enable=1, cur_mb_x=mb_x, cur_mb_y=mb_y,
                    cur_slot=3, dec_cur_slot=1, dec_enable=1, dec_mb_x=mb_x, dec_mb_y=mb_y,
                    dec_row_start=int(mb_x == 0), win_enable=1, win_mb_x=mb_x, win_mb_y=mb_y,
                    win_row_start=int(mb_x == 0))
        slots.append(slot)
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    with open(OUTPUT, "w") as handle:
        for slot in slots:
            handle.write(" ".join(str(slot[name]) for name in FIELDS) + "\n")


if __name__ == "__main__":
    main()
