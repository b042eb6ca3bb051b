"""The ECO round's open-net test on the extracted wires (scripts/spef_opens.py), on small hand-written SPEF files."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / 'scripts' / 'spef_opens.py'

HEADER = '''*SPEF "IEEE 1481-1998"
*DESIGN "probe"
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*NAME_MAP
*1 joined
*2 split
*3 u_a
*4 u_b
*5 u_c

'''

JOINED = '''*D_NET *1 0.3
*CONN
*I *3:Y O *D INVx1
*I *4:A I *D INVx1
*CAP
1 *1:1 0.1
*RES
1 *3:Y *1:1 0.2
2 *1:1 *4:A 0.2
*END

'''

# the wire from the driver reaches node 2, which no resistor joins to the load's pin
SPLIT = '''*D_NET *2 0.3
*CONN
*I *4:Y O *D INVx1
*I *5:A I *D INVx1
*CAP
1 *2:1 0.1
*RES
1 *4:Y *2:1 0.2
2 *2:1 *2:2 0.2
*END

'''


def run(tmp_path, text):
    spef = tmp_path / 'probe.spef'
    spef.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(spef)], capture_output=True, text=True)


def test_joined_net_passes(tmp_path):
    result = run(tmp_path, HEADER + JOINED)
    assert result.returncode == 0
    assert result.stdout.splitlines() == ['nets 1 open 0']


def test_split_net_is_open(tmp_path):
    result = run(tmp_path, HEADER + JOINED + SPLIT)
    assert result.returncode == 0
    assert result.stdout.splitlines() == ['open split', 'nets 2 open 1']


def test_file_without_nets_fails(tmp_path):
    result = run(tmp_path, HEADER)
    assert result.returncode == 2
    assert result.stdout == ''


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / 'absent.spef')], capture_output=True,
                            text=True)
    assert result.returncode == 2
