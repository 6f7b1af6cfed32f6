import os
import shutil
import sys


def database_file(*parts, caller):
    roots = [os.environ.get("TRELLIS_DB", "")]
    for tool in ("ecppack", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            roots.append(os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(found))), "share", "trellis", "database"))
    for root in roots:
        path = os.path.join(root, "ECP5", *parts)
        if root and os.path.exists(path):
            return path
    sys.exit(f"{caller}: Trellis database not found (set TRELLIS_DB)")
