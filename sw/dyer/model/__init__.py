# ---------------------------------------------------------------------------
# __init__.py : bit-exact single-lane reference model
# ---------------------------------------------------------------------------

from .device import Device
from .files import read_captures, read_hints, read_result, read_traffic, write_result
from .tables import ModelError

__all__ = ["Device", "ModelError", "read_captures", "read_hints", "read_result", "read_traffic",
           "write_result", "run_case"]


def run_case(image_path, traffic_path, inline=True, hints_path=None, check_skip=False,
             skip=True):
    """Device after running one traffic file from an initial image."""
    import os

    from dyer.host.image import Image

    hints = read_hints(hints_path) if hints_path else {}
    device = Device(inline=inline, hints=hints, check_skip=check_skip, skip=skip)
    device.load_image(Image.load(image_path))
    device.run(read_traffic(traffic_path), os.path.dirname(os.path.abspath(traffic_path)))
    return device
