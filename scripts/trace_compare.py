"""Compare two pooled-word traces of the testbench (+trace=FILE) word by word and cycle by cycle."""

import argparse
import re
import sys

WORD = re.compile(r"^(\d+) ([01]) ([0-9a-f]{64})$")
END = re.compile(r"^end (\d+)$")


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")

    words = []
    end = None
    for number, line in enumerate(lines, 1):
        if end is not None:
            raise TraceError(f"{path}:{number}: line after the end line: {line!r}")
        match = WORD.match(line)
        if match:
            words.append((int(match.group(1)), match.group(2), match.group(3)))
            continue
        match = END.match(line)
        if match:
            end = int(match.group(1))
            continue
        raise TraceError(f"{path}:{number}: cannot parse {line!r}")

    # A run that stopped early leaves no end line
    if end is None:
        raise TraceError(f"{path}: no end line, the run did not finish")
    return words, end


def compare(reference, candidate):
    """The first difference as text, or None."""
    reference_words, reference_end = reference
    candidate_words, candidate_end = candidate
    for index, (expected, got) in enumerate(zip(reference_words, candidate_words)):
        if expected != got:
            return (f"word {index}: reference cycle {expected[0]} last {expected[1]} data {expected[2]}, "
                    f"candidate cycle {got[0]} last {got[1]} data {got[2]}")
    if len(reference_words) != len(candidate_words):
        return f"{len(reference_words)} words in the reference, {len(candidate_words)} in the candidate"
    if reference_end != candidate_end:
        return f"the reference ends at cycle {reference_end}, the candidate at cycle {candidate_end}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--name", default="", help="run name for the messages")
    args = parser.parse_args()
    name = f"{args.name}: " if args.name else ""

    try:
        reference = read_trace(args.reference)
        candidate = read_trace(args.candidate)
    except TraceError as error:
        print(f"trace_compare: {name}FAIL: {error}")
        return 1

    # Every bench run returns pooled words, so an empty trace means the trace was not written
    if not reference[0]:
        print(f"trace_compare: {name}FAIL: no pooled word in {args.reference}")
        return 1

    difference = compare(reference, candidate)
    if difference:
        print(f"trace_compare: {name}FAIL: the traces differ at {difference}")
        return 1

    words = reference[0]
    print(f"trace_compare: {name}PASS: {len(words)} words equal, cycles {words[0][0]} to {words[-1][0]}, "
          f"end at cycle {reference[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
