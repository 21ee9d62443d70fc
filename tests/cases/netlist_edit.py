"""Reconnect one pin of one instance in a copy of a flat netlist."""

import re


def reconnect(text, instance, pin, net):
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance} in the netlist")
    end = text.find(";", start.end())
    body = text[start.end():end]
    edited, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"instance {instance} has no pin {pin}")
    return text[:start.end()] + edited + text[end:]
