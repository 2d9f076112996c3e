#!/usr/bin/env python3
"""Six full-length emissions, each with its own parameter set, for the
top-level test at the highest trigger rate: two plane waves, two sources in
front (6 and 10 cm) and two behind (1 and 2 cm). Writes one case folder in
the layout of model.gen_cases, with the decimator outputs under stages/.
"""

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from make_sources import describe, lines_around, source_at, source_echo_bits  # noqa: E402
from model import core  # noqa: E402
from model.gen_cases import along, beam_set, write_case  # noqa: E402
from model.geometry import Beam, Probe  # noqa: E402

WINDOW = core.WINDOW_MAX
FIRST_SET = 40
SET_STEP = 101

# per emission: steering of the four beams, f-number, transmit rate and
# phase of a plane wave, or the virtual source
STEERING = [
    ((0.0, 10.0, 20.0, 30.0), 1.5, 65536, 0, None),
    (tuple(lines_around(-15.0)), 1.5, 0, 0, source_at(-15.0, 6e-2)),
    ((-6.0, -2.0, 2.0, 6.0), 2.0, 0, 0, (0.0, -1e-2)),
    ((-40.0, -14.0, 14.0, 40.0), 1.0, 65536, 40000, None),
    ((15.0, 18.0, 21.0, 24.0), 1.2, 0, 0, (0.0, -2e-2)),
    (tuple(lines_around(20.0)), 1.2, 0, 0, source_at(20.0, 10e-2)),
]


def sequence(probe):
    sets, emissions = [], []
    for number, (angles, f_number, rate, phase, source) in enumerate(STEERING):
        index = FIRST_SET + SET_STEP * number
        if source is None:
            beams = [Beam(math.radians(a), f_number, tx_rate=rate, tx_phase=phase) for a in angles]
        else:
            beams = [Beam(math.radians(a), f_number, source_m=source) for a in angles]
        sets.append(beam_set(probe, index, beams))

        # point targets from 1 to 10 cm, alternating between the outer beams
        targets = []
        for depth_cm in range(1, 11):
            angle = angles[(depth_cm + number) % 4]
            targets.append(along(angle, depth_cm * 1e-2, amplitude=1.0 - 0.05 * depth_cm))
        emissions.append((index, source_echo_bits(probe, targets, WINDOW * 16, source)))
    return sets, emissions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    sets, emissions = sequence(Probe())
    write_case(str(arguments.folder), "top_full_rate",
               "Six full-length emissions with their own sets, plane, in front and behind, for "
               "triggers at the highest rate.", WINDOW, sets, emissions)
    print("%d emissions written to %s" % (len(emissions), arguments.folder))
    for pset in sets:
        for line in describe(pset, WINDOW):
            print("  " + line)


if __name__ == "__main__":
    main()
