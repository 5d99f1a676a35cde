#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tde_model as tde  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SIZE_LIMIT = 150 * 1024
HEADER_TAIL = 40


@dataclass(frozen=True)
class Case:
    name: str
    header_mode: int
    constellation: int
    frames: int
    paths: tuple
    seed: int
    lead: int = 0        # body symbols before the first header

    def config(self):
        return tde.Config.from_word(tde.DEFAULT_WORD).changed(header_mode=self.header_mode,
                                                          constellation=self.constellation)


CASES = (
    Case("pn420_qam16", 0, 1, 3, ((0, 1.0), (17, 0.3 + 0.1j)), 420),
    Case("pn945_qam64", 2, 3, 2, ((-3, 0.1j), (0, 1.0), (25, 0.25 - 0.1j)), 945),
    # PN595 starts inside a body, because acquisition skips a header at the first symbol.
    Case("pn595_qam32", 1, 2, 2, ((0, 0.9 - 0.2j), (6, 0.2j), (70, -0.15)), 595, lead=200),
)


def build(case):
    mode = tde.header_mode(case.header_mode)
    tx = tde.transmit(case.header_mode, [case.constellation] * (case.frames + 1), case.seed, case.lead)
    r_i, r_q = tde.channel(tx.i, tx.q, case.paths)
    length = case.lead + case.frames * mode.frame_len + HEADER_TAIL
    r_i, r_q = r_i[:length], r_q[:length]

    receiver = tde.Receiver(case.config())
    outputs = receiver.run(r_i, r_q)
    if len(outputs) != case.frames * tde.NB:
        raise RuntimeError(f"{case.name}: {len(outputs)} outputs, expected {case.frames * tde.NB}")
    errors = sum(int(np.any(record.levels != tx.bodies[tx.frame_at(record.header_start)], axis=1).sum())
                 for record in receiver.frames)

    stimulus = "".join(f"{((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF):06x}\n" for i, q in zip(r_i, r_q))
    expected = "".join(f"{output.word():08x}\n" for output in outputs)
    params = "".join(f"{value:08x}\n" for value in
                     (case.header_mode, case.constellation, length, len(outputs), case.config().word()))
    files = {"stimulus.hex": stimulus, "expected.hex": expected, "params.hex": params}
    return files, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    args = parser.parse_args()

    failed = 0
    for case in CASES:
        files, errors = build(case)
        directory = os.path.join(CASES_DIR, case.name)
        if not args.check:
            os.makedirs(directory, exist_ok=True)
        for name, text in files.items():
            path = os.path.join(directory, name)
            if len(text) > SIZE_LIMIT:
                print(f"FAIL {path}: {len(text)} bytes")
                failed += 1
            if args.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except OSError:
                    same = False
                if not same:
                    print(f"FAIL {path} differs from the model")
                    failed += 1
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        lines = files["stimulus.hex"].count("\n"), files["expected.hex"].count("\n")
        print(f"{case.name}: {lines[0]} symbols in, {lines[1]} out, "
              f"{errors} decisions differ from the transmitted symbols")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
