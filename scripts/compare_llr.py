#!/usr/bin/env python3
import argparse
import os
import sys


class WordFile:
    def __init__(self, path):
        self.path = path
        self.slots = []          # (slot, case, [(word, data, state, match, cycle)])
        self.headers = []        # (slot, header, control)
        self.problems = []
        self.complete = False
        count = None
        try:
            handle = open(path)
        except OSError as error:
            self.problems.append(f"cannot read {path}: {error}")
            return
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1:2] == ["end"]:
                    count = int(fields[2])
                    self.complete = True
                continue
            try:
                if fields[0] == "W" and len(fields) == 8:
                    slot, case, word, data, state, match, cycle = fields[1:]
                    word, data, cycle = int(word), int(data, 16), int(cycle)
                    if not self.slots or self.slots[-1][0] != slot or self.slots[-1][1] != case:
                        self.slots.append((slot, case, []))
                    self.slots[-1][2].append((word, data, state, match, cycle))
                elif fields[0] == "H" and len(fields) == 6:
                    self.headers.append((int(fields[1]), int(fields[2]), int(fields[3], 16), fields[4]))
                else:
                    raise ValueError
            except ValueError:
                self.problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
        handle.close()
        words = sum(len(words) for _, _, words in self.slots)
        if not self.complete:
            self.problems.append(f"{path}: no end line, the run stopped early")
        elif count != words:
            self.problems.append(f"{path}: end line counts {count} words, the file holds {words}")


# configuration that every word of a free slot matched
def slot_choice(words):
    if all("P" in match for _, _, _, match, _ in words):
        return "old"
    if all("A" in match for _, _, _, match, _ in words):
        return "new"
    return None


def case_name(source):
    return source.split(":")[0]


def compare(reference, revision, enable_bit, limit, cases):
    failures = list(reference.problems) + list(revision.problems)
    notes = []

    # Slots of cases that the reference does not have (the revision's own 64QAM slots) are left out.
    left_out = 0
    if cases is not None:
        for words in (reference, revision):
            kept = [slot for slot in words.slots if case_name(slot[1]) in cases]
            left_out += len(words.slots) - len(kept)
            words.slots = kept
    compared = 0
    differing = 0
    free = []
    cycles_equal = True

    if len(reference.slots) != len(revision.slots):
        failures.append(f"{len(reference.slots)} slots against {len(revision.slots)}")
    for (slot_a, case_a, words_a), (slot_b, case_b, words_b) in zip(reference.slots, revision.slots):
        name = f"slot {slot_a} ({case_a})"
        if (slot_a, case_a) != (slot_b, case_b):
            failures.append(f"{name} against slot {slot_b} ({case_b})")
            continue
        if len(words_a) != len(words_b):
            failures.append(f"{name}: {len(words_a)} words against {len(words_b)}")
        slot_differs = []
        for a, b in zip(words_a, words_b):
            compared += 1
            if a[4] != b[4]:
                cycles_equal = False
            if a[0] != b[0]:
                slot_differs.append(f"word index {a[0]} against {b[0]}")
            elif a[1] != b[1]:
                slot_differs.append(f"word {a[0]}: {a[1]:08x} against {b[1]:08x}")
            if a[2] != b[2]:
                notes.append(f"{name} word {a[0]}: the benches expected {a[2]} and {b[2]}")
        if not slot_differs:
            continue
        differing += len(slot_differs)
        state = words_a[0][2]
        if state.startswith("either"):
            choices = (slot_choice(words_a), slot_choice(words_b))
            if None not in choices:
                free.append(f"{name}: free slot, the reference took the {choices[0]} configuration "
                            f"and the revision the {choices[1]}")
                continue
        failures.extend(f"{name} ({state}): {text}" for text in slot_differs[:limit])
        if len(slot_differs) > limit:
            failures.append(f"{name}: {len(slot_differs) - limit} more differences")

    # the enable bit as the revision's bench held it when each slot's header was taken
    if enable_bit is not None:
        for slot, header, control, source in revision.headers:
            if cases is not None and source != "-" and case_name(source) not in cases:
                continue
            if control >> enable_bit & 1:
                failures.append(f"header {header} (slot {slot}) taken with CONTROL[{enable_bit}] set "
                                f"in the revision's bench ({control:04x})")

    if compared == 0 and not failures:
        failures.append("no word to compare")
    return failures, notes, free, compared, differing, cycles_equal, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--name", default="")
    parser.add_argument("--enable-bit", type=int, default=None,
                        help="CONTROL bit that must be clear at every header of the revision's run")
    parser.add_argument("--cases", help="folder of the reference's case files; slots of other cases are left out")
    parser.add_argument("--limit", type=int, default=5)
    options = parser.parse_args()

    reference = WordFile(options.reference)
    revision = WordFile(options.revision)
    cases = None
    if options.cases:
        cases = {name.split(".")[0] for name in os.listdir(options.cases) if name.endswith(".hex")}
        if not cases:
            print(f"compare_llr: FAIL {options.name}: no case file in {options.cases}")
            sys.exit(1)
    failures, notes, free, compared, differing, cycles_equal, left_out = compare(
        reference, revision, options.enable_bit, options.limit, cases)
    for line in failures:
        print(f"  differs: {line}")
    for line in free:
        print(f"  {line}")
    for line in notes[:options.limit]:
        print(f"  note: {line}")
    slots = len(reference.slots)
    timing = "cycle for cycle" if cycles_equal else "at other cycles"
    verdict = "FAIL" if failures else "PASS"
    other = f", {left_out} slots of other cases left out" if left_out else ""
    print(f"compare_llr: {verdict} {options.name}: {compared} words compared in {slots} slots, "
          f"{differing} differ, {len(free)} free slots, words taken {timing}{other}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
