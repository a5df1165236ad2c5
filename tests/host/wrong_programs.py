import argparse
import os
import signal
import subprocess
import sys
import types
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))

from fdxhost import archive, cli, coef, errors, protocol, regmap, settings, suppression, trace  # noqa: E402


class Patches:
    def __init__(self):
        self.saved = []

    def set(self, owner, name, value):
        self.saved.append((owner, name, getattr(owner, name)))
        setattr(owner, name, value)

    def undo(self):
        for owner, name, value in reversed(self.saved):
            setattr(owner, name, value)


class RewritingSocket:
    """Socket of the program whose received datagrams are bent before the program sees them."""

    def __init__(self, sock, bend):
        self.sock = sock
        self.bend = bend

    def recvfrom(self, size):
        payload, source = self.sock.recvfrom(size)
        return self.bend(payload, source)

    def __getattr__(self, name):
        return getattr(self.sock, name)


def bend_receive(patches, bend):
    original = protocol.Device._receive

    def receive(self, deadline, request, words):
        sock = self._socket
        self._socket = RewritingSocket(sock, lambda payload, source: bend(self, request, payload,
                                                                          source))
        try:
            return original(self, deadline, request, words)
        finally:
            self._socket = sock
    patches.set(protocol.Device, "_receive", receive)


def after_init(patches, change):
    original = protocol.Device.__init__

    def init(self, *args, **kwargs):
        original(self, *args, **kwargs)
        change(self)
    patches.set(protocol.Device, "__init__", init)


# TRANSPORT

def any_sequence(patches):
    bend_receive(patches, lambda device, request, payload, source:
                 (request[:6] + payload[6:], source))


def any_source(patches):
    bend_receive(patches, lambda device, request, payload, source:
                 (payload, (device.address, device.port)))


def short_answer_padded(patches):
    def bend(device, request, payload, source):
        if request[6] == protocol.READ and len(payload) == 12 and payload[7] == errors.OK:
            payload += bytes(4 * (request[7] or 256))
        return payload, source
    bend_receive(patches, bend)


def unanswered_session_kept(patches):
    original = protocol.Device.access

    def access(self, *args, **kwargs):
        self._broken = False
        return original(self, *args, **kwargs)
    patches.set(protocol.Device, "access", access)


def sequence_wraps(patches):
    def advance(self):
        self.sequence = (self.sequence + 1) & 0xFFFF
    patches.set(protocol.Device, "_advance", advance)


def port_not_checked(patches):
    def bend(device, request, payload, source):
        return payload, (source if source[0] != device.address else (device.address, device.port))
    bend_receive(patches, bend)


def no_reset_wait(patches):
    after_init(patches, lambda device: setattr(device, "reset_wait", 0))


def short_timeout(patches):
    after_init(patches, lambda device: setattr(device, "timeout", device.timeout / 4))


def capture_delays_ignored(patches, name):
    original = trace.capture

    def capture(device, arguments, records):
        setattr(arguments, name, 0.0)
        return original(device, arguments, records)
    patches.set(trace, "capture", capture)


def trigger_at_once(patches):
    capture_delays_ignored(patches, "trigger_after")


def stop_at_once(patches):
    capture_delays_ignored(patches, "stop_after")


def changed_resend(patches):
    original = protocol.Device._send

    def send(self, payload):
        if payload == getattr(self, "last_payload", None):
            sequence = (int.from_bytes(payload[4:6], "big") + 1) & 0xFFFF
            payload = payload[:4] + sequence.to_bytes(2, "big") + payload[6:]
        else:
            self.last_payload = payload
        original(self, payload)
    patches.set(protocol.Device, "_send", send)


def fixed_session(patches):
    patches.set(protocol.Device, "_new_session", lambda self: 0x0000_0001)


def sequence_from_one(patches):
    after_init(patches, lambda device: setattr(device, "sequence", 1))


def one_resend_short(patches):
    after_init(patches, lambda device: setattr(device, "retries", device.retries - 1))


# STALE AND IN_RESET

def stale_seen_before(patches, count):
    original = protocol.Device._stale

    def stale(self, *args):
        self._unexplained = count
        return original(self, *args)
    patches.set(protocol.Device, "_stale", stale)


def stale_never_another_program(patches):
    stale_seen_before(patches, 0)


def stale_always_another_program(patches):
    stale_seen_before(patches, 1)


def late_copies_not_known(patches):
    original = protocol.Device._stale

    def stale(self, *args):
        self._late_zero = []
        return original(self, *args)
    patches.set(protocol.Device, "_stale", stale)


def own_eth_reset_not_known(patches):
    patches.set(protocol, "SOFT_RESET_ETH", 0)


def written_again_unchecked(patches):
    original = protocol.Device.verify

    def verify(self, address, value, old=None):
        if not getattr(self, "forced", False):
            self.forced = True
            return ["forced"]
        return original(self, address, value, old)
    patches.set(protocol.Device, "verify", verify)


def compared_raw(patches, chosen):
    original = protocol.Device.verify

    def verify(self, address, value, old=None):
        register = regmap.by_address(address)
        if register is not None and chosen(register):
            word = self.read_word(address)
            return [] if word == value else [f"reads {word}"]
        return original(self, address, value, old)
    patches.set(protocol.Device, "verify", verify)


def clear_not_sent_again(patches):
    original = protocol.Device._rewrite

    def rewrite(self, address, value):
        register = regmap.by_address(address)
        if register is None or register.access != "W" or register.name in protocol.STROBES:
            original(self, address, value)
    patches.set(protocol.Device, "_rewrite", rewrite)


def clear_not_repeated(patches):
    original = protocol.Device._rewrite

    def rewrite(self, address, value):
        if address != 0x210:
            original(self, address, value)
    patches.set(protocol.Device, "_rewrite", rewrite)


def write_only_compared(patches):
    compared_raw(patches, lambda register:
                 register.access == "W" and register.name not in protocol.STROBES)


def trace_post_compared_raw(patches):
    compared_raw(patches, lambda register: register.name == "TRACE_POST")


def value_bent(patches):
    original = protocol.Device.write

    def write(self, address, value, check=False):
        original(self, address, value ^ 1 if address == 0x200 else value, check)
    patches.set(protocol.Device, "write", write)


def writes_trusted(patches):
    patches.set(protocol.Device, "verify", lambda self, address, value, old=None: [])


def coercion_ignored(patches):
    patches.set(protocol.Device, "expected",
                lambda self, register, value, old: value & regmap.mask(register))


def in_reset_not_retried(patches):
    after_init(patches, lambda device: setattr(device, "reset_retries", 1))


def in_reset_one_try_more(patches):
    after_init(patches, lambda device: setattr(device, "reset_retries", device.reset_retries + 1))


# ERRORS

def range_not_named(patches):
    patches.set(errors, "span", lambda address, count: "the request")
    patches.set(regmap, "first_outside", lambda address, count: None)


def errors_taken_as_ok(patches):
    original = protocol.Device.access

    def access(self, opcode, address, count=1, data=0):
        try:
            return original(self, opcode, address, count, data)
        except (errors.DeviceStatusError, errors.NoResponseError):
            return errors.OK, bytes(4 * count) if opcode == protocol.READ else b"", False
    patches.set(protocol.Device, "access", access)
    writes_trusted(patches)


def error_two_lines(patches):
    patches.set(cli, "warn", lambda text: print(f"fdxhost: error\n{text}", file=sys.stderr))


def sigterm_not_handled(patches):
    patches.set(cli, "signal", types.SimpleNamespace(signal=lambda number, handler: None,
                                                     SIGTERM=signal.SIGTERM))


def one_exit_status(patches):
    for name in ("NoResponseError", "AnotherProgramError", "DiscardedError", "UsageError"):
        patches.set(getattr(errors, name), "exit_status", 1)


# COMMANDS

def bad_command_line_runs_status(patches):
    original = cli.parse

    def parse(argv):
        try:
            return original(argv)
        except SystemExit:
            return original(list(argv[:argv.index("--reset-retries") + 2]) + ["status"])
    patches.set(cli, "parse", parse)


def settings_bad_lines_skipped(patches):
    original = settings.parse_assignment

    def parse_assignment(words, where="set"):
        try:
            return original(words, where)
        except errors.UsageError:
            return original(["HOLD", "0"], where)
    patches.set(settings, "parse_assignment", parse_assignment)


def fields_from_zero(patches):
    original = settings.apply

    def apply(device, register, value, fields):
        if value is None:
            value = 0
            for field, part in fields.items():
                value = regmap.with_field(value, field, part)
        return original(device, register, value, {})
    patches.set(settings, "apply", apply)


def written_value_printed(patches):
    original = settings.apply

    def apply(device, register, value, fields):
        original(device, register, value, fields)
        return value
    patches.set(settings, "apply", apply)


def settings_reversed(patches):
    original = settings.read_settings
    patches.set(settings, "read_settings", lambda path: original(path)[::-1])


def memory_words_not_shown(patches):
    patches.set(settings, "show_address", lambda address, word: f"{'':<18} 0x{address:08X}")


def status_short(patches):
    patches.set(settings, "STATUS_REGISTERS", settings.STATUS_REGISTERS[:-1])


def fields_not_printed(patches):
    patches.set(settings, "show", lambda register, word:
                f"{register.name:<18} 0x{register.address:03X}  0x{word:08X}")


# COEFFICIENT READBACK

def version_not_compared(patches):
    patches.set(coef, "version", lambda status: 0)


def hold_not_restored(patches):
    patches.set(coef, "restore", lambda device: None)


def held_from_path_taken(patches):
    patches.set(coef, "held", lambda status: False)


def restore_failure_unnamed(patches):
    patches.set(coef, "restore", lambda device: device.write_register("HOLD", 0, check=True))


def hold_assumed_clear(patches):
    original = protocol.Device.read_register
    patches.set(protocol.Device, "read_register", lambda self, name:
                0 if name == "HOLD" else original(self, name))


def shadow_checked_at_second_read_only(patches):
    original = coef.attempt

    def attempt(device, ports, sources, kind, statuses):
        real = coef.shadow_state
        calls = []

        def shadow_state(status):
            calls.append(status)
            return regmap.READY if len(calls) == 1 else real(status)
        coef.shadow_state = shadow_state
        try:
            return original(device, ports, sources, kind, statuses)
        finally:
            coef.shadow_state = real
    patches.set(coef, "attempt", attempt)


def second_status_ignored(patches):
    def attempt(device, ports, sources, kind, statuses):
        first = device.read_register("COEF_STATUS")
        statuses.append(first)
        if kind == "shadow" and coef.shadow_state(first) != regmap.READY:
            raise errors.DiscardedError("shadow not READY")
        bank = coef.active_bank(first) ^ (kind == "shadow")
        words = coef.read_bank(device, ports, sources, bank)
        statuses.append(device.read_register("COEF_STATUS"))
        return bank, words
    patches.set(coef, "attempt", attempt)


def writing_taken_as_ready(patches):
    real = coef.shadow_state
    patches.set(coef, "shadow_state", lambda status:
                regmap.READY if real(status) == regmap.WRITING else real(status))


def archive_without_statuses(patches):
    original = archive.save

    def save(path, **arrays):
        arrays.pop("statuses", None)
        arrays.pop("trigger_seen", None)
        original(path, **arrays)
    patches.set(archive, "save", save)


# TRACE

def labels_from_trigger_symbol(patches):
    original = trace.read_state

    def read_state(device):
        state = original(device)
        return state[:4] + (state[2],)
    patches.set(trace, "read_state", read_state)


def changed_readout_kept(patches):
    patches.set(trace, "check_state", lambda device, before: None)


def sdram_loss_ignored(patches):
    patches.set(trace, "SDRAM_LOST", 0)


def core_stop_tail_kept(patches):
    patches.set(trace, "STOP_CORE", 0)


def core_stop_labels_kept(patches):
    original = trace.readout

    def readout(device, records, state):
        indexes, symbols, samples, tones = original(device, records, state)
        if state[0] & trace.STOP_CORE:
            symbols = (symbols + 1) % trace.SYMBOLS
        return indexes, symbols, samples, tones
    patches.set(trace, "readout", readout)


def records_newest_first(patches):
    original = trace.readout

    def readout(device, records, state):
        return tuple(part[::-1] for part in original(device, records, state))
    patches.set(trace, "readout", readout)


def running_capture_read(patches):
    patches.set(trace, "require_stopped", lambda state: None)


def host_always_enabled(patches):
    original = trace.trigger_mask
    patches.set(trace, "trigger_mask", lambda text: original(text) | 2)


def post_not_restored(patches):
    original = trace.find_records

    def find_records(device):
        records, post = original(device)
        return records, regmap.POST_LIMIT
    patches.set(trace, "find_records", find_records)


def empty_capture_refused(patches):
    original = trace.readout

    def readout(device, records, state):
        if state[3] & 0xFFF == 0:
            raise errors.DiscardedError("no records")
        return original(device, records, state)
    patches.set(trace, "readout", readout)


def idle_taken_as_armed(patches):
    patches.set(trace, "IDLE", -1)


def busy_taken_as_change(patches):
    def check_state(device, before):
        raise errors.DiscardedError("changed")
    patches.set(trace, "check_state", check_state)


def trigger_names_shifted(patches):
    patches.set(trace, "TRIGGERS", ("start",) + trace.TRIGGERS[:-1])


def reads_per_record(patches):
    original = trace.read_span

    def read_span(device, address, count, before):
        parts = []
        while count > 0:
            words = min(count, regmap.RECORD_WORDS)
            parts.append(original(device, address, words, before))
            address, count = address + 4 * words, count - words
        return b"".join(parts)
    patches.set(trace, "read_span", read_span)


def interrupt_swallowed(patches):
    original = trace.read_span

    def read_span(device, address, count, before):
        try:
            return original(device, address, count, before)
        except KeyboardInterrupt:
            return bytes(4 * count)
    patches.set(trace, "read_span", read_span)


def records_assumed_full(patches):
    patches.set(trace, "find_records", lambda device: (regmap.TRACE_RECORDS, 0))


def setup_unchecked(patches):
    original = protocol.Device.write_register
    patches.set(protocol.Device, "write_register",
                lambda self, name, value, check=False: original(self, name, value, False))


# SUPPRESSION

def prefix_not_removed(patches):
    original = suppression.ratios
    patches.set(suppression, "ratios",
                lambda samples, tones: original(np.roll(samples, suppression.fixed.PREFIX, axis=1),
                                                tones))


def taps_not_checked(patches):
    original = archive.load

    def load(path, keys):
        data = original(path, keys)
        data["sample_tap"] = data["tone_tap"] = np.int32(0)
        return data
    patches.set(archive, "load", load)


def no_running_record_accepted(patches):
    original = suppression.ratios

    def ratios(samples, tones):
        if not np.any(samples):
            return 1, np.ones(regmap.TONES), np.ones(regmap.TONES)
        return original(samples, tones)
    patches.set(suppression, "ratios", ratios)


def silent_records_counted(patches):
    original = suppression.ratios

    def ratios(samples, tones):
        used, received, canceled = original(samples, tones)
        silent = ~np.any(samples != 0, axis=(1, 2))
        extra = tones[silent].astype(np.int64)
        canceled = canceled + np.sum(extra[..., 0] ** 2 + extra[..., 1] ** 2, axis=0)
        return used + int(silent.sum()), received, canceled
    patches.set(suppression, "ratios", ratios)


# REGISTER MAP

def register_renamed(patches):
    registers = tuple(r._replace(name="HOLD_SWAP") if r.name == "HOLD" else r
                      for r in regmap.REGISTERS)
    patches.set(regmap, "REGISTERS", registers)


def register_moved(patches):
    registers = tuple(r._replace(address=0x260) if r.name == "AVG_SHIFT" else r
                      for r in regmap.REGISTERS)
    patches.set(regmap, "REGISTERS", registers)


# WHAT EACH WRONG PROGRAM MUST FAIL

FOLDER = "tests/host/"
HOLD_EXITS = ("busy", "coef_clear", "interrupt", "terminate")
CAUGHT_BY = {
    any_sequence: ["test_transport.py::test_foreign_and_stale_datagrams_ignored",
                   "test_transport.py::test_duplicated_response_not_taken_for_the_next"],
    any_source: ["test_transport.py::test_foreign_and_stale_datagrams_ignored"],
    short_answer_padded: ["test_transport.py::test_foreign_and_stale_datagrams_ignored"],
    port_not_checked: ["test_transport.py::test_foreign_and_stale_datagrams_ignored"],
    no_reset_wait: ["test_statuses.py::test_in_reset_waits_between_tries"],
    short_timeout: ["test_transport.py::test_retry_limit_exit_3"],
    trigger_at_once: ["test_trace.py::test_trigger_in_wrapped_buffer"],
    stop_at_once: ["test_trace.py::test_stop_before_trigger_in_wrapped_buffer"],
    unanswered_session_kept: ["test_transport.py::test_new_session_after_unanswered_request"],
    sequence_wraps: ["test_transport.py::test_new_session_before_sequence_wraps"],
    changed_resend: ["test_transport.py::test_lost_datagram_resent_unchanged[drop_response-outcomes0]",
                     "test_transport.py::test_lost_datagram_resent_unchanged[drop_request-outcomes1]",
                     "test_transport.py::test_delayed_response_past_resend",
                     "test_transport.py::test_retry_limit_exit_3"],
    fixed_session: ["test_transport.py::test_random_session_and_sequence_from_zero",
                    "test_stale.py::test_stale_once_opens_new_session"],
    sequence_from_one: ["test_transport.py::test_random_session_and_sequence_from_zero"],
    one_resend_short: ["test_transport.py::test_retry_limit_exit_3"],
    stale_never_another_program: ["test_stale.py::test_second_unexplained_stale_exit_4",
                                  "test_stale.py::test_write_after_second_stale_not_repeated"],
    stale_always_another_program: ["test_stale.py::test_stale_once_opens_new_session",
                                   "test_stale.py::test_foreign_session_once_is_taken_over",
                                   "test_stale.py::test_write_lost_before_stale_is_sent_again"],
    own_eth_reset_not_known: ["test_stale.py::test_own_eth_reset_opens_new_session",
                              "test_stale.py::test_stale_after_own_resent_eth_reset_explained"],
    late_copies_not_known: ["test_stale.py::test_stale_after_late_copy_of_sequence_0_explained"],
    written_again_unchecked: [
        f"test_stale.py::test_write_answered_stale_is_checked[{case}]"
        for case in ("TRAIN_LEN-8-TRAIN_LEN-1", "COEF_CLEAR-1-COEF_STATUS-1",
                     "TRACE_CTRL-1-TRACE_STATUS-1", "SOFT_RESET-2-STATUS-1")],
    clear_not_repeated: ["test_write_checks.py::test_clear_lost_to_a_swap_is_repeated"],
    interrupt_swallowed: ["test_trace.py::test_interrupt_during_readout_leaves_no_file"],
    clear_not_sent_again: ["test_stale.py::test_write_answered_stale_is_checked[LINK_CLEAR-1-None-2]"],
    writes_trusted: ["test_stale.py::test_write_lost_before_stale_is_sent_again",
                     "test_write_checks.py::test_write_not_taken_fails",
                     "test_write_checks.py::test_trace_post_limit_known"]
                    + [f"test_write_checks.py::test_strobe_{kind}[{case}]"
                       for kind in ("checked_through_status", "without_effect_fails")
                       for case in ("COEF_CLEAR-1", "TRACE_CTRL-1", "TRACE_CTRL-2", "TRACE_CTRL-4",
                                    "SOFT_RESET-2")],
    value_bent: ["test_write_checks.py::test_write_read_back"],
    write_only_compared: ["test_write_checks.py::test_write_only_register_not_read_back"],
    coercion_ignored: ["test_write_checks.py::test_coerced_write_accepted[TRAIN_LEN-8-5-8]",
                       "test_write_checks.py::test_coerced_write_accepted[TRACE_TAP-1-35-33]"],
    trace_post_compared_raw: ["test_write_checks.py::test_coerced_write_accepted[TRACE_POST-3-4095-7]"],
    fields_from_zero: ["test_write_checks.py::test_set_by_field_keeps_other_fields"],
    in_reset_not_retried: ["test_statuses.py::test_in_reset_retried_under_next_sequence",
                           "test_statuses.py::test_domain_leaving_reset",
                           "test_statuses.py::test_in_reset_limit_exit_1",
                           "test_statuses.py::test_in_reset_write_checked"],
    in_reset_one_try_more: ["test_statuses.py::test_in_reset_limit_exit_1"],
    range_not_named: ["test_statuses.py::test_busy_exit_1",
                      "test_statuses.py::test_bad_address_names_first_outside",
                      "test_statuses.py::test_bad_address_in_range_names_range_and_first_outside",
                      "test_statuses.py::test_bad_address_in_map_names_range",
                      "test_statuses.py::test_bad_request_exit_1_names_range"],
    errors_taken_as_ok: [f"test_statuses.py::test_write_not_ok_is_no_success[{fate}]"
                         for fate in ("busy", "bad_address", "bad_request")]
                        + ["test_transport.py::test_no_success_without_ok"],
    one_exit_status: ["test_transport.py::test_retry_limit_exit_3",
                      "test_stale.py::test_second_unexplained_stale_exit_4",
                      "test_coef.py::test_shadow_writing_refused",
                      "test_trace.py::test_capture_not_stopped_exit_5"]
                     + [f"test_commands.py::test_usage_error_exit_2[args{n}]" for n in (3, 5, 6)],
    bad_command_line_runs_status: [f"test_commands.py::test_usage_error_exit_2[args{n}]"
                                   for n in (0, 1, 2, 4, 7, 8, 9)],
    settings_bad_lines_skipped: [f"test_commands.py::test_bad_settings_line_exit_2_before_any_write"
                                 f"[{line}]" for line in ("TRAIN_LENGTH 8", "TRACE_TAP lane=1",
                                                          "COEF_STATUS 0", "HOLD 2", "AVG_SHIFT 8",
                                                          "TRAIN_LEN eight")]
                                + [f"test_commands.py::test_usage_error_exit_2[args{n}]"
                                   for n in (5, 6)],
    settings_reversed: ["test_commands.py::test_apply_in_order_with_checks"],
    status_short: ["test_commands.py::test_status_decoded_by_field"],
    fields_not_printed: ["test_commands.py::test_status_decoded_by_field",
                         "test_commands.py::test_get_by_name_and_address"],
    written_value_printed: ["test_commands.py::test_set_prints_value_read_back"],
    memory_words_not_shown: ["test_commands.py::test_get_memory_words_undecoded"],
    error_two_lines: ["test_statuses.py::test_busy_exit_1",
                      "test_statuses.py::test_bad_address_names_first_outside"],
    version_not_compared: ["test_coef.py::test_swap_during_read_takes_hold_path"]
                          + [f"test_coef.py::test_hold_restored_on_every_exit[coef_clear-{found}]"
                             for found in (0, 1)],
    second_status_ignored: ["test_coef.py::test_swap_during_read_takes_hold_path",
                            "test_coef.py::test_hold_found_set_is_left_set"]
                           + [f"test_coef.py::test_shadow_not_ready_at_both_reads_discarded[{change}]"
                              for change in ("swap", "core_reset")],
    hold_not_restored: ["test_coef.py::test_swap_during_read_takes_hold_path"]
                       + [f"test_coef.py::test_hold_restored_on_every_exit[{end}-0]"
                          for end in HOLD_EXITS],
    restore_failure_unnamed: ["test_coef.py::test_hold_restore_failing_is_named"],
    held_from_path_taken: ["test_coef.py::test_held_when_hold_found_set"],
    sigterm_not_handled: [f"test_coef.py::test_hold_restored_on_every_exit[terminate-{found}]"
                          for found in (0, 1)],
    hold_assumed_clear: ["test_coef.py::test_hold_found_set_is_left_set"]
                        + [f"test_coef.py::test_hold_restored_on_every_exit[{end}-1]"
                           for end in HOLD_EXITS],
    shadow_checked_at_second_read_only: [
        "test_coef.py::test_shadow_not_ready_at_both_reads_discarded[ready]"],
    writing_taken_as_ready: ["test_coef.py::test_shadow_writing_refused"],
    archive_without_statuses: ["test_coef.py::test_whole_set_without_hold",
                               "test_coef.py::test_selected_response",
                               "test_coef.py::test_shadow_ready_at_both_reads",
                               "test_trace.py::test_no_arm_reads_held_capture[8]",
                               "test_trace.py::test_no_arm_reads_held_capture[None]"],
    labels_from_trigger_symbol: ["test_trace.py::test_capture_with_host_trigger",
                                 "test_trace.py::test_readout_kept_when_state_unchanged[core_reset]",
                                 "test_trace.py::test_stop_before_trigger_in_wrapped_buffer",
                                 "test_trace.py::test_trigger_in_wrapped_buffer",
                                 "test_trace.py::test_no_arm_reads_held_capture[8]",
                                 "test_trace.py::test_no_arm_reads_held_capture[None]",
                                 "test_trace.py::test_readout_kept_when_state_unchanged[eth_reset]",
                                 "test_trace.py::test_readout_kept_when_state_unchanged[in_reset]"],
    changed_readout_kept: [f"test_trace.py::test_readout_discarded_when_state_changes[{action}]"
                           for action in ("rearm", "arm_only", "reload", "sdram_reset")]
                          + ["test_trace.py::test_readout_discarded_on_change_at_end",
                             "test_trace.py::test_readout_kept_when_state_unchanged[eth_reset]",
                             "test_trace.py::test_readout_kept_when_state_unchanged[in_reset]",
                             "test_trace.py::test_readout_kept_when_state_unchanged[core_reset]"],
    sdram_loss_ignored: [f"test_trace.py::test_sdram_reset_before_readout_exit_5[{when}]"
                         for when in ("stopped", "running")],
    core_stop_tail_kept: [f"test_trace.py::test_core_reset_stop_leaves_out_last_record[{trigger}]"
                          for trigger in ("none", "host")],
    core_stop_labels_kept: [f"test_trace.py::test_core_reset_stop_leaves_out_last_record[{trigger}]"
                            for trigger in ("none", "host")],
    records_newest_first: ["test_trace.py::test_capture_with_host_trigger",
                           "test_trace.py::test_stop_before_trigger_in_wrapped_buffer"],
    records_assumed_full: ["test_trace.py::test_records_found_through_trace_post"],
    reads_per_record: ["test_trace.py::test_capture_with_host_trigger",
                       "test_trace.py::test_stop_before_trigger_in_wrapped_buffer",
                       "test_trace.py::test_trigger_in_wrapped_buffer"],
    trigger_names_shifted: ["test_trace.py::test_capture_on_trigger_input",
                            "test_trace.py::test_capture_with_host_trigger"],
    running_capture_read: ["test_trace.py::test_no_arm_refuses_running_capture"],
    setup_unchecked: ["test_trace.py::test_capture_with_host_trigger"],
    host_always_enabled: ["test_trace.py::test_host_trigger_needs_host_enable"],
    post_not_restored: ["test_trace.py::test_post_above_records_refused",
                        "test_trace.py::test_no_arm_reads_held_capture[None]"],
    empty_capture_refused: ["test_trace.py::test_capture_without_valid_record"],
    idle_taken_as_armed: ["test_trace.py::test_capture_gone_idle_exit_5"],
    busy_taken_as_change: ["test_trace.py::test_busy_during_readout_exit_1"],
    prefix_not_removed: ["test_suppression.py::test_suppression_figures"],
    silent_records_counted: ["test_suppression.py::test_suppression_figures"],
    taps_not_checked: ["test_suppression.py::test_suppression_refuses_archive[sample_tap]"],
    no_running_record_accepted: [
        "test_suppression.py::test_suppression_refuses_archive[no_record_ran]"],
    register_renamed: ["test_regmap.py::test_program_map_matches_interface"],
    register_moved: ["test_regmap.py::test_program_map_matches_interface",
                     "test_regmap.py::test_lookups_follow_the_table"],
}
PATCHES = {patch.__name__: patch for patch in CAUGHT_BY}


def apply(name):
    patches = Patches()
    PATCHES[name](patches)
    return patches.undo


class Outcomes:
    def __init__(self):
        self.found = {}

    def pytest_runtest_logreport(self, report):
        if report.failed:
            self.found[report.nodeid] = "FAILED" if report.when == "call" else "ERROR"
        elif report.when == "call" and report.passed:
            self.found.setdefault(report.nodeid, "PASSED")


def program_state():
    modules = (archive, cli, coef, errors, protocol, regmap, settings, suppression, trace)
    owners = modules + tuple(getattr(errors, name) for name in dir(errors) if name.endswith("Error"))
    owners += (protocol.Device,)
    return {(id(owner), name): id(value) for owner in owners for name, value in vars(owner).items()}


def worker(names):
    """Runs the tests of each named wrong program in this process, one pytest session each."""
    import pytest
    os.chdir(ROOT)
    clean = program_state()
    for name in names:
        tests = [FOLDER + test for test in CAUGHT_BY[PATCHES[name]]]
        collector = Outcomes()
        os.environ["FDX_WRONG_PROGRAM"] = name
        pytest.main(["-q", "-p", "no:cacheprovider"] + tests, plugins=[collector])
        # A patch left behind would make the next program's tests fail for the wrong reason.
        leaked = program_state() != clean
        for test in tests:
            outcome = "LEAKED" if leaked else collector.found.get(test, "NOT RUN")
            print(f"RESULT\t{name}\t{test.removeprefix(FOLDER)}\t{outcome}", flush=True)


def run_all(names, jobs=3):
    """Outcome of every listed test under its wrong program, keyed by (program, test)."""
    shares = [names[n::jobs] for n in range(jobs) if names[n::jobs]]
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    environment.pop("FDX_WRONG_PROGRAM", None)
    processes = [subprocess.Popen([sys.executable, str(Path(__file__).resolve()), "--worker"] + share,
                                  cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                  stderr=subprocess.DEVNULL, text=True) for share in shares]
    results = {(name, test): "NOT RUN" for name in names for test in CAUGHT_BY[PATCHES[name]]}
    try:
        for process in processes:
            out, _ = process.communicate(timeout=300)
            for line in out.splitlines():
                if line.startswith("RESULT\t"):
                    _, name, test, outcome = line.split("\t")
                    results[(name, test)] = outcome
    finally:
        for process in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
    return results


def main():
    parser = argparse.ArgumentParser(description="run each wrong program against its tests")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--worker", action="store_true")
    arguments = parser.parse_args()
    names = arguments.names or sorted(PATCHES)
    if arguments.worker:
        worker(names)
        return 0
    results = run_all(names, arguments.jobs)
    for (name, test), outcome in sorted(results.items()):
        print(f"{name:36} {outcome:8} {test}")
    missed = sum(outcome != "FAILED" for outcome in results.values())
    print(f"{len(results)} runs, {missed} tests not failing on their wrong program")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
