import os

import numpy as np

from fdxhost.errors import UsageError


def check_writable(path):
    folder = os.path.dirname(os.path.abspath(path))
    if not os.path.isdir(folder) or not os.access(folder, os.W_OK):
        raise UsageError(f"cannot write {path}: {folder} is not a writable folder")


def save(path, **arrays):
    # Write beside the target and rename, so an interrupted run never leaves a partial archive.
    partial = f"{path}.partial"
    try:
        with open(partial, "wb") as handle:
            np.savez(handle, **arrays)
        os.replace(partial, path)
    except OSError as error:
        raise UsageError(f"cannot write {path}: {error}") from None


def load(path, keys):
    try:
        with np.load(path) as archive:
            missing = [key for key in keys if key not in archive.files]
            if missing:
                raise UsageError(f"{path} lacks {', '.join(missing)}; give an archive written by fdxhost trace")
            return {key: archive[key] for key in archive.files}
    except (OSError, ValueError) as error:
        raise UsageError(f"cannot read {path}: {error}") from None
