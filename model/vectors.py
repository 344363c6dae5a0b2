# ------------------------------------------------------------------------------
# vectors.py : replay of a testbench vector file on the model
# ------------------------------------------------------------------------------

from .veq_model import VeqModel


def replay(vec_text, lanes=2):
    """Run a .vec file on a fresh model; returns (.exp lines, list of mismatches)."""
    model = VeqModel(lanes)
    expected = []
    mismatches = []
    digits = (24 * lanes + 3) // 4, (6 * lanes + 4 + 3) // 4
    for number, line in enumerate(vec_text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        command = fields[0]

        if command == "B":
            for out in model.beat(int(fields[1], 16), int(fields[2], 16)):
                expected.append(f"{out.tdata:0{digits[0]}x} {out.tuser:0{digits[1]}x}")
        elif command == "I":
            model.idle(int(fields[1]))
        elif command == "W":
            resp = model.ahb_write(int(fields[1], 16), int(fields[2], 16))
            if resp != int(fields[3]):
                mismatches.append((number, line, resp))
        elif command == "R":
            data, resp = model.ahb_read(int(fields[1], 16))
            if resp != int(fields[3]) or (resp == 0 and data != int(fields[2], 16)):
                mismatches.append((number, line, data, resp))
        elif command == "RC":
            model.core_reset()
        else:
            mismatches.append((number, line, "unknown command"))
    return expected, mismatches
