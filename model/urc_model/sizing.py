import os
import re

PACKAGE = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "urc_pkg.sv")


def rotation_multipliers():
    # the RTL package is the one place where the sizing parameter is set
    with open(PACKAGE) as package:
        text = package.read()
    return int(re.search(r"parameter\s+int\s+ROTATION_MULTIPLIERS\s*=\s*(\d+)", text).group(1))
