import argparse
import os
import re
import shutil
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def drop_setup(text, port):
    """the view without the setup arc of one input"""
    pin = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(port), text)
    if not pin:
        raise ValueError(f"no pin {port}")
    end = group_end(text, pin.start())
    body = text[pin.start():end]
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        timing_end = group_end(body, timing.start())
        if "setup_rising" in body[timing.start():timing_end]:
            body = body[:timing.start()] + body[timing_end:]
            return text[:pin.start()] + body + text[end:]
    raise ValueError(f"pin {port} has no setup arc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--input-port", default="pix_valid")
    args = parser.parse_args()

    shutil.rmtree(args.output, ignore_errors=True)
    os.makedirs(os.path.join(args.output, "readback"))
    for corner in ["ss", "tt", "ff"]:
        name = os.path.join("readback", f"block_{corner}.json")
        shutil.copy(os.path.join(args.views, name), os.path.join(args.output, name))

    # the slow view in place of the fast one, so the fast corner gets the slow clock-to-output
    with open(os.path.join(args.views, "refiner_ss.lib")) as stream:
        slow = stream.read()
    for corner in ["ss", "ff"]:
        with open(os.path.join(args.output, f"refiner_{corner}.lib"), "w") as stream:
            stream.write(slow)

    with open(os.path.join(args.views, "refiner_tt.lib")) as stream:
        typical = stream.read()
    with open(os.path.join(args.output, "refiner_tt.lib"), "w") as stream:
        stream.write(drop_setup(typical, args.input_port))
    print(f"bad views in {args.output}: ff is the ss view, tt lacks the setup arc of {args.input_port}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
