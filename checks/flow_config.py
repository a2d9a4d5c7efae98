import os
import re


def config_lines(path):
    """lines of a flow configuration, with the configurations it includes in their place"""
    for line in open(path):
        included = re.match(r"^\s*-?include\s+.*?([\w.-]+\.mk)\s*$", line)
        if included:
            yield from config_lines(os.path.join(os.path.dirname(path), included.group(1)))
        else:
            yield line


def config_value(path, name):
    value = None
    for line in config_lines(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?%s\s*[:?]?=\s*(.*)$" % name, line)
        if match:
            value = match.group(1).strip()
    return value
