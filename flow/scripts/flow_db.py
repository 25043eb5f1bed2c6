"""Shared steps of the flow's OpenDB scripts."""
import os
import re

from openroad import Design, Tech

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_(L|R|SL)$")


# The database lives as long as its Tech object, so we hold every one we open
_techs = []


def open_design(path=None):
    tech = Tech()
    _techs.append(tech)
    design = Design(tech)
    design.readDb(path or os.environ["INPUT_DB"])
    return design, design.getBlock()


def find_master(block, name):
    for library in block.getDataBase().getLibs():
        master = library.findMaster(name)
        if master:
            return master
    raise SystemExit(f"no master {name}")


def is_flop(inst):
    return FLOP.match(inst.getMaster().getName()) is not None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


REPEATER = re.compile(r"^(BUF|INV|HB\d)x")


def is_repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) is not None


def is_inverter(inst):
    return inst.getMaster().getName().startswith("INV")


def fanout(net, inverted=False, repeaters=None):
    """Sink pins that a net reaches through buffers and inverters, each with its parity.

    Ports are sinks too. Returns [(pin, inverted)] and fills repeaters with the cells passed."""
    sinks = [(bterm, inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            if repeaters is not None:
                repeaters.append(inst)
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                sinks += fanout(output.getNet(), inverted != is_inverter(inst), repeaters)
        else:
            sinks.append((iterm, inverted))
    return sinks
