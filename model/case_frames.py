# ---------------------------------------------------------------------------
# case_frames.py  Frames that gen_cases.py appends to a case
# ---------------------------------------------------------------------------
#
# A case's own frames come from its case.json. The frames below follow them,
# in the same form, so that a run can take later checks without a change to
# the frames and files that it had before. Each list is keyed by the case
# folder's name. The state memory of the model runs on from the case's last
# frame.

IDENTITY = {"enable": 1, "refresh_90": 0, "out_delay": 64, "width": 64, "height": 16,
            "u0": 0, "v0": 0, "a": 0x04000, "b": 0, "c": 0, "d": 0x04000,
            "sched_base": 0, "sched_slope": 0,
            "state_base0": 0x00000000, "state_base1": 0x00400000}


def config(**changes):
    settings = dict(IDENTITY)
    settings.update(changes)
    return settings


def frame(settings, number, use_state, image_seed, kind="random", tables="main"):
    return {"config": settings, "image": {"kind": kind, "seed": image_seed},
            "frame_number": number, "use_state": use_state, "tables": tables}


# write_stall, frames 7 to 11: a change of a state buffer base between frames
# (Specification, State validity). A pixel reset numbers frame 7 as frame 0.
# Frame 1 writes the buffer at STATE_BASE0, which then moves, so frame 2 reads
# no state. Frame 2 writes the buffer at STATE_BASE1, which then moves, so
# frame 3 reads none either. Frame 4 has the set of frame 3 and reads the state
# that frame 3 wrote at the new STATE_BASE0.
def write_stall():
    first = config(out_delay=40, width=64, height=8, sched_base=70, sched_slope=900,
                   state_base0=0x00101A30, state_base1=0x0080AF30)
    moved0 = dict(first, state_base0=0x00201A30)
    moved1 = dict(moved0, state_base1=0x0090AF30)
    return [frame(first, 0, False, 1108),
            frame(first, 1, True, 1109),
            frame(moved0, 2, False, 1110),
            frame(moved1, 3, False, 1111),
            frame(moved1, 4, True, 1112)]


# axi_latency, frames 11 to 13: a pose whose base row moves five rows a line
# (Specification, Fetch order), so that lines wait for their rows and the
# ingress FIFO overflows in frame 12. Frame 11 changes the size, so it uses its
# target, and writes the state that frame 12 reads. Frame 12 loses pairs, so
# frame 13 uses its target although the set is the same (Specification, State
# validity).
def axi_latency():
    steep = config(out_delay=43, width=80, height=50, d=0x14000, sched_base=55, sched_slope=12605,
                   state_base0=0x00080000, state_base1=0x00090000)
    return [frame(steep, 11, False, 712),
            frame(steep, 12, True, 713),
            frame(steep, 13, False, 714)]


# axi_ready, frames 5 to 27: three groups behind held reads, each numbered
# from 0 after a pixel reset. In the first two groups frame 2 stalls on its
# first rows and loses pairs, and frame 3 loses every pair. In the third,
# frame 2 is whole but late, and frame 3 reads its state and loses pairs. In
# each group frame 4 follows a frame that lost pairs, so it uses its target
# (Specification, State validity). Frame 5 reads the state of frame 4, or uses
# its target where frame 4 lost a pair, so the first group lists frames 5 and
# 6 both ways. The second group has its own delay and bases.
def axi_ready():
    held = config(out_delay=63, width=32, height=16,
                  state_base0=0x00103AF0, state_base1=0x00803390)
    early = dict(held, out_delay=41, state_base0=0x0010B710, state_base1=0x008060F0)
    return [frame(held, 0, False, 1201),
            frame(held, 1, True, 1202),
            frame(held, 2, True, 1203),
            frame(held, 3, False, 1204),
            frame(held, 4, False, 1205),
            frame(held, 5, True, 1206),
            frame(held, 6, True, 1207),
            frame(held, 5, False, 1206),
            frame(held, 6, True, 1207),
            frame(early, 0, False, 1211),
            frame(early, 1, True, 1212),
            frame(early, 2, True, 1213),
            frame(early, 3, False, 1214),
            frame(early, 4, False, 1215),
            frame(early, 5, True, 1216),
            frame(early, 6, True, 1217),
            frame(held, 0, False, 1221),
            frame(held, 1, True, 1222),
            frame(held, 2, True, 1223),
            frame(held, 3, True, 1224),
            frame(held, 4, False, 1225),
            frame(held, 5, True, 1226),
            frame(held, 6, True, 1227)] + wrap_group() + late_groups() + wrap_set_group()


# axi_ready, frames 28 to 49: a group in which frame 2 waits on its first rows
# while frames 3 to 18 lose every pair, so that 16 accepted frames wait to
# begin (Specification, Frame start in the core). Frames 19 and 20 use their
# targets and frame 21 reads the state of frame 20. The backlight phase
# changes from row to row, so a pair taken at the wrong line shows. Frames 3
# to 18 write no state, and only their sizes are used.
def wrap_group():
    wrap = config(out_delay=40, width=32, height=16, sched_base=30, sched_slope=3584,
                  state_base0=0x00124C30, state_base1=0x00841A50)
    readers = (1, 2, 21)
    return [frame(wrap, number, number in readers, 1231 + number) for number in range(22)]


# axi_ready, frames 50 to 63: two groups in which frame 2 waits for row 7 at
# its last pixel until after frame 4's vsync, and a set is committed in frame
# 3's lead-in. The core begins frame 3 late, so frames 3 and 4 keep the first
# set and read state, and the second set reaches frame 5 (Specification,
# Between frames). The first group moves both state bases, so its frame 5 uses
# its targets. The second moves U0 only. Both run on the random table words of
# tables_alt.hex.
def late_groups():
    first = config(out_delay=47, width=16, height=8, v0=0xFFF228F, c=0x00AE1,
                   sched_base=114, sched_slope=56064,
                   state_base0=0x00105130, state_base1=0x0080BB00)
    moved = dict(first, state_base0=0x00115130, state_base1=0x0081BB00)
    posed = dict(first, out_delay=57, state_base0=0x00105CA0, state_base1=0x00804450)
    shifted = dict(posed, u0=0x0010000)
    groups = ((first, moved, False, 1261), (posed, shifted, True, 1271))
    frames = []
    for held, taken, reads_after, seed in groups:
        frames += [frame(held, number, number > 0, seed + number, tables="alt")
                   for number in range(5)]
        frames += [frame(taken, 5, reads_after, seed + 5, tables="alt"),
                   frame(taken, 6, True, seed + 6, tables="alt")]
    return frames


# axi_ready, frames 64 to 86: the stall of wrap_group with its own buffers,
# and a set committed in frame 18's lines that moves both state bases, the
# pose and the backlight phase. With 16 frames waiting the set is held until
# the core begins frame 20 at its frame start, so frames 19 and 20 keep the
# first set and the second applies from frame 21 (Specification, Between
# frames). Frame 21 uses its targets, because its bases differ from frame
# 20's, and frame 22 reads its state. The frames run on the random table words
# of tables_alt.hex.
def wrap_set_group():
    held = config(out_delay=40, width=32, height=16, sched_base=30, sched_slope=3584,
                  state_base0=0x00142C70, state_base1=0x00863B10)
    moved = dict(held, u0=0x0010000, v0=0x0002000, sched_base=150,
                 state_base0=0x00152C70, state_base1=0x00873B10)
    return [frame(held if number < 21 else moved, number, number in (1, 2, 22), 1281 + number,
                  tables="alt")
            for number in range(23)]


# switch, frames 5 to 11: a late group as in axi_ready, at 120 Hz, in which
# frame 2 waits at its last pixel for row 7 until after frame 4's vsync. A
# set committed in frame 3 switches to 90 Hz with a longer delay,
# moves both state bases and changes the backlight phase. The refresh and the
# delay are taken in the blank after frame 3, so frame 4 runs at 90 Hz, but
# the core begins frame 3 only after frame 4's vsync, so frame 4 keeps the
# first set's other fields and reads frame 3's state. Frame 5 has the whole
# second set and uses its targets, and frame 6 reads its state.
def late_switch():
    first = config(out_delay=47, width=16, height=8, v0=0xFFF228F, c=0x00AE1,
                   sched_base=114, sched_slope=56064,
                   state_base0=0x00316E20, state_base1=0x00890A70)
    switched = dict(first, refresh_90=1, out_delay=55)
    moved = dict(switched, sched_base=20, state_base0=0x00326E20, state_base1=0x008A0A70)
    return [frame(first, number, number > 0, 1301 + number) for number in range(4)] \
        + [frame(switched, 4, True, 1305),
           frame(moved, 5, False, 1306),
           frame(moved, 6, True, 1307)]


FRAMES = {
    "write_stall": write_stall,
    "axi_latency": axi_latency,
    "axi_ready": axi_ready,
    "switch": late_switch,
}


def added_frames(name):
    return FRAMES[name]() if name in FRAMES else []
